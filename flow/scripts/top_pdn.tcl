# Top power grid. M8 and M9 carry the power and hold the supply pins. Narrow M5 and
# M6 straps reach the top's own rows, M6 also crosses the slices to their M5 straps,
# and M7 joins M6 to M8.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rows and straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# M6 is the only horizontal signal layer over the slices, so its straps run at
# 10.8 um. At 5.4 um the global router found no free M6 track in a fifth of the
# gcells across a slice.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts closer than the kit's spacing rule, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# pdngen packs V8 cuts closer than the kit allows, so the cut pitch is set.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices, through their M5 straps
define_pdn_grid -name slices -macro -cells rop_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M5 M6}

# L2 SRAM bars
define_pdn_grid -name srams -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
