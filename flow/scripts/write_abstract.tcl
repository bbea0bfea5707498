# Abstract and timing views of a level, one corner a session
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock to output, which would hide hold misses at the top.
set corner $::env(ROP_VIEW_CORNER)
set stage $::env(ROP_VIEW_STAGE)
set views $::env(ROP_VIEWS)
set design $::env(DESIGN_NAME)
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
set ::clock_tree_built [expr {$stage ni {3_2_place_iop 3_place}}]
read_sdc $::env(ROP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The kit's extraction rules have a single corner, so the three SPEF files hold the
# same extraction. The top reads one a corner all the same.
if {$stage in {3_2_place_iop 3_place 4_cts}} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# timing model
# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Clock latency of the port registers
# The Liberty view's clock tree path is the level's latest flop, 137 ps after the
# mean of the registers that face the ports at SS in run 48's routed slice. The
# level above balances its own registers against this file.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_inputs $port }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} { lappend data_outputs $port }
}
set port_cells [dict create]
foreach pin [concat \
  [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to $data_outputs -startpoints_only -flat]] {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
  set cell [get_cells -of_objects $pin]
  dict set port_cells [get_full_name $cell] $cell
}
set late 0.0
set early 0.0
set count 0
foreach cell [dict values $port_cells] {
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 935 "write_abstract: no port registers found"
}
set out [open $views/${design}_$corner.clock w]
puts $out [format "port_registers %d late %.3f early %.3f" $count [expr {$late / $count}] [expr {$early / $count}]]
close $out
utl::info FLW 936 "write_abstract: $count port registers, mean clock latency [format %.1f [expr {$late / $count}]] ps"

# abstract and netlist, once
# The routing layers are obstructed over the whole level with each pin cut out, so
# that the abstract is the same before and after the slice is routed and the top is
# placed and routed on what it will meet. The bloated abstract followed the slice's
# own shapes, and its tree-stage and routed forms differed. A signal pin's cut
# reaches 0.1 um past it, room for the top's via enclosure, and it is closed on the
# inside, so the top's wires reach the pin but go no further. The supply straps are
# cut exactly, since a margin there would leave a free M5 track beside each one.
proc carve {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hy0 > $y0 && $hy0 < $y1} { lappend edges $hy0 }
    if {$hy1 > $y0 && $hy1 < $y1} { lappend edges $hy1 }
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  for {set band 0} {$band < [llength $edges] - 1} {incr band} {
    set bottom [lindex $edges $band]
    set top [lindex $edges [expr {$band + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 < $top && $hy1 > $bottom} { lappend spans [list $hx0 $hx1] }
    }
    set x $x0
    foreach span [lsort -real -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} { lappend rects [list $x $bottom [expr {min($sx0, $x1)}] $top] }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < $x1} { lappend rects [list $x $bottom $x1 $top] }
  }
  return $rects
}

proc obstruct_routing_layers {lef} {
  # metal layers up to the level's top routing layer, and any above it with pins
  set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach {- layer} [regexp -all -inline {LAYER (M[0-9]+) ;} [read [set channel [open $lef]]]] {
    set top [expr {max($top, [string range $layer 1 end])}]
  }
  close $channel
  set routing {}
  for {set level 1} {$level <= $top} {incr level} {
    lappend routing M$level
  }
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in

  # macro size and pin shapes
  set width ""
  set holes [dict create]
  set layer ""
  set start -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {[regexp {^SIZE (\S+) BY (\S+)} $line -> width height]} continue
    if {$line eq "OBS"} {
      set start $index
      break
    }
    if {[regexp {^PIN } $line]} { set margin 0.1 }
    if {[regexp {^USE (POWER|GROUND)} $line]} { set margin 0 }
    if {[regexp {^LAYER (\S+)} $line -> layer]} continue
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> rx0 ry0 rx1 ry1] && $layer in $routing} {
      dict lappend holes $layer [list [expr {$rx0 - $margin}] [expr {$ry0 - $margin}] \
        [expr {$rx1 + $margin}] [expr {$ry1 + $margin}]]
    }
  }
  if {$width eq "" || $start < 0} {
    utl::error FLW 932 "write_abstract: no SIZE or no OBS section in $lef"
  }

  # other obstructed layers (the threshold implants) cover the whole slice too
  set kept {}
  for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
    set line [string trim [lindex $lines $index]]
    if {$line eq "END"} break
    if {[regexp {^LAYER (\S+)} $line -> layer] && $layer ni $routing} {
      lappend kept "    LAYER $layer ;" [format "      RECT  0.000 0.000 %.3f %.3f ;" $width $height]
    }
  }
  set finish $index

  set obstructions {}
  foreach layer $routing {
    set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
    set rects [carve [list 0 0 $width $height] $layer_holes]
    lappend obstructions "    LAYER $layer ;"
    foreach rect $rects {
      lappend obstructions [format "      RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
    utl::info FLW 933 "write_abstract: $layer obstructed in [llength $rects] rectangles around [llength $layer_holes] pin shapes"
  }
  set lines [lreplace $lines [expr {$start + 1}] [expr {$finish - 1}] {*}$kept {*}$obstructions]
  set out [open $lef w]
  puts -nonewline $out [join $lines "\n"]
  close $out
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  obstruct_routing_layers $views/$design.lef
  if {$stage eq "6_final"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $views/$design.v
  }
}
