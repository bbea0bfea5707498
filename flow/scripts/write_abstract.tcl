# Slice views for the top, one corner a session
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock to output, which would hide hold misses at the top.
set corner $::env(ROP_VIEW_CORNER)
set stage $::env(ROP_VIEW_STAGE)
set views $::env(ROP_VIEWS)
file mkdir $views

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# constraints
# The views are written without drivers, because write_timing_model counts the clock
# port's driving cell into every arc.
set ::abstract_view 1
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(ROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The kit's extraction rules have a single corner, so the three SPEF files hold the
# same extraction. The top reads one a corner all the same.
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/rop_slice_$corner.spef
  read_spef $views/rop_slice_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# timing model
# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rop_slice_$corner $views/rop_slice_$corner.lib

# abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rop_slice.lef
  if {$stage ne "3_place"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/rop_slice.v
  }
}
