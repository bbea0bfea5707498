# Views of the placed slice for the top: Liberty for one corner a session and the LEF.
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock to output, which would hide hold misses at the top.
set corner $::env(ROP_VIEW_CORNER)
set views $::env(ROP_VIEWS)
file mkdir $views

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

set ::abstract_view 1
read_sdc $::env(ROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rop_slice_$corner $views/rop_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/rop_slice.lef
