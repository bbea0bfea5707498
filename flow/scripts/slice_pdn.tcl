# Slice power grid: M1 and M2 rails, M5 straps that are the slice's supply pins,
# and vias from the M5 straps down to each SRAM's M4 supply bars.

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rows and straps
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps end at the core's edge. Extended to the die's edge they ran beside the
# south edge's M5 pins, and four such pairs broke the M5 spacing rule (run 15,
# sign-off's routing and drc checks).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM bars, under the core straps
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] && $master ni $srams} {
    lappend srams $master
  }
}
define_pdn_grid -name srams -macro -cells $srams -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
