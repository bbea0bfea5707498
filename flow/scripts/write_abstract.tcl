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
if {$stage in {3_place 4_cts}} {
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
# Before routing no cell or grid shape lies on M3, so the bloated abstract would
# leave M3 free over the slice, and the top's router would use it. Each routing
# layer of the slice that the abstract leaves out gets the obstruction of M1,
# which the rows cover whole.
proc complete_obstructions {lef} {
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set start [lsearch -exact [lmap line $lines {string trim $line}] OBS]
  if {$start < 0} {
    utl::error FLW 931 "write_abstract: no OBS section in $lef"
  }
  set layer ""
  set layers {}
  set m1 {}
  for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {$line eq "END"} break
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
      lappend layers $layer
    } elseif {$layer eq "M1"} {
      lappend m1 [lindex $lines $index]
    }
  }
  if {$m1 eq {}} {
    utl::error FLW 932 "write_abstract: no M1 obstruction in $lef"
  }
  set added {}
  foreach routing {M1 M2 M3 M4 M5} {
    if {$routing ni $layers} {
      lappend added "    LAYER $routing ;" {*}$m1
      utl::info FLW 933 "write_abstract: $routing obstruction added from M1's"
    }
  }
  set lines [linsert $lines $index {*}$added]
  set out [open $lef w]
  puts -nonewline $out [join $lines "\n"]
  close $out
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rop_slice.lef
  complete_obstructions $views/rop_slice.lef
  if {$stage eq "6_final"} {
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
