# Flat timing of rop_write with the slices' own netlist and parasitics, one mode a session.
# Run by make flat-timing, which sets the ROP_FLAT_* variables.

set root [file dirname [file dirname [file normalize [info script]]]]
set skew_limit_ps 30.0
set corners {SS FF}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}
proc fail {message} {
  puts "flat_timing: FAIL, [expr {[info exists ::mode] ? "$::mode, " : ""}]$message"
  exit 1
}
proc require {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
  return $file
}

set mode [setting ROP_FLAT_MODE]
set top_dir [setting ROP_FLAT_TOP]
set slice_dir [setting ROP_FLAT_SLICE]
set out [file join [setting ROP_FLAT_OUT] $mode]
# ROP_FLAT_ESTIMATE=1 times netlists that have no parasitics yet, before routing.
set estimate [expr {[info exists ::env(ROP_FLAT_ESTIMATE)] && $::env(ROP_FLAT_ESTIMATE) eq "1"}]
set sdc [require $root/constraints/rop_write.$mode.sdc]
file mkdir $out/liberty

# inputs of both levels
set top_netlist [require $top_dir/layout/final.v]
set slice_netlist [require $slice_dir/layout/final.v]
if {$estimate} {
  puts "flat_timing: WARNING, no parasitics are read, so every figure below is an estimate"
} else {
  foreach corner $corners {
    require $top_dir/parasitics/$corner.spef
    require $slice_dir/parasitics/$corner.spef
  }
}

# The clock arc of the kit's ICG cells has a when condition on ENA and SE, and OpenSTA
# then passes no rising edge through a gate whose ENA or SE is held at 1. In shift mode
# every gated register would go untimed, so we read the sequential libraries from
# copies without that condition.
proc unconditioned {library} {
  set handle [open $library r]
  set text [read $handle]
  close $handle
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {!$count} {
    fail "no ICG clock arc condition found in $library"
  }
  set copy [file join $::out liberty [file tail $library]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Libraries by corner. Each library is read once, and each corner becomes a scene
# with its own list. The SRAMs have only a typical view, which serves both corners.
set macro_libraries [lmap library [setting ROP_FLAT_MACRO_LIBS] {require $library}]
foreach corner $corners {
  set libraries {}
  foreach library [setting ROP_FLAT_LIBS_$corner] {
    require $library
    if {[string match *_SEQ_* [file tail $library]]} {
      set library [unconditioned $library]
    }
    lappend libraries $library
  }
  dict set corner_libraries $corner [concat $libraries $macro_libraries]
}
set read_libraries {}
foreach corner $corners {
  foreach library [dict get $corner_libraries $corner] {
    if {$library ni $read_libraries} {
      read_liberty $library
      lappend read_libraries $library
    }
  }
}

# both netlists, linked at the top
read_verilog $slice_netlist
read_verilog $top_netlist
link_design rop_write
set slices [get_cells -filter "ref_name == rop_slice" *]
if {[llength $slices] != 4} {
  fail "the top links [llength $slices] slices, not 4"
}
foreach slice $slices {
  if {![llength [get_cells [get_full_name $slice]/*]]} {
    fail "[get_full_name $slice] is empty, so the slice netlist did not link"
  }
}

# Parasitics, the top's and each slice's at its instance. Every driver with a load
# must be annotated.
proc loaded {name} {
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      return 1
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}
if {!$estimate} {
  foreach corner $corners {
    sta::redirect_string_begin
    read_spef -name $corner $top_dir/parasitics/$corner.spef
    foreach slice $slices {
      read_spef -name $corner -path [get_full_name $slice] $slice_dir/parasitics/$corner.spef
    }
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
      if {[regexp {Warning|Error} $line]} {
        fail "reading the $corner parasitics: [string trim $line]"
      }
    }

    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    set section ""
    set sections {}
    set missing 0
    foreach line [split $report \n] {
      set line [string trim $line]
      if {$line eq ""} continue
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
        lappend sections $section
        continue
      }
      if {$section eq "" || [regexp {\s} $line]} {
        fail "unexpected line in the $corner annotation report: $line"
      }
      if {$section eq "partially unannotated" || [loaded $line]} {
        incr missing
        puts "flat_timing: $corner: $line is $section"
      }
    }
    if {$sections ne {unannotated {partially unannotated}}} {
      fail "the $corner annotation report has no section on unannotated drivers"
    }
    if {$missing} {
      fail "$missing loaded drivers without $corner parasitics"
    }
  }
}

# One scene a corner. A scene only times with parasitics that define_scene names, so
# the SPEF files are read under the corner's name first.
foreach corner $corners {
  set parasitics [expr {$estimate ? {} : [list -spef $corner]}]
  define_scene $corner -liberty [dict get $corner_libraries $corner] {*}$parasitics
}

# constraints as sign-off reads them, with the clocks propagated
set ::clock_tree_built 1
read_sdc $sdc

# every register clocked and every endpoint constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
set unchecked 0
foreach line [split $report \n] {
  if {[regexp {There (is|are) (\d+) } $line -> verb count]} {
    puts "flat_timing: [string trim $line]"
    incr unchecked $count
  } elseif {[string trim $line] ne "" && ![regexp {^\s} $line]} {
    fail "unexpected line from check_setup: $line"
  }
}
if {$unchecked} {
  set handle [open $out/check_setup.rpt w]
  puts $handle $report
  close $handle
}

# slack by corner
proc worst {side corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc failing {side corner} {
  set total 0.0
  set ends [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  return [list [llength $ends] $total]
}

set misses {}
set summary [open $out/summary.txt w]
puts $summary [format "%-6s %-6s %-6s %12s %12s %10s" mode corner check worst_ps total_ps endpoints]
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set slack [worst $side $corner]
    if {$slack eq ""} {
      fail "no $check path at $corner"
    }
    lassign [failing $side $corner] count total
    set line [format "%-6s %-6s %-6s %12.1f %12.1f %10d" $mode $corner $check $slack $total $count]
    puts $summary $line
    puts "flat_timing: $line"
    if {$slack < 0} {
      lappend misses [format "%s %.1f ps at %s" $check $slack $corner]
    }
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -format full_clock_expanded \
      -fields {capacitance slew fanout} -digits 1 > $out/${corner}_$check.rpt
  }
}
close $summary

# Skew between core_clk and ctrl_clk registers, only in functional mode. The skew of
# a register pair is taken midway between its setup and its hold view, as sign-off
# takes latencies at port registers, so the OCV derates do not count as skew. It is
# positive where the launching register is clocked later.
proc skews {side corner from to} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -scenes $corner -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
    set key [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    dict set found $key [expr {[$end clk_skew] * 1e12}]
  }
  return $found
}
set skew_line ""
if {$mode eq "func"} {
  set skew_figures {}
  set skew_misses {}
  foreach corner $corners {
    set pairs 0
    set worst_skew 0.0
    set worst_pair {}
    foreach {from to} {ctrl_clk core_clk core_clk ctrl_clk} {
      set hold [skews min $corner $from $to]
      dict for {key setup_skew} [skews max $corner $from $to] {
        if {![dict exists $hold $key]} continue
        set skew [expr {($setup_skew + [dict get $hold $key]) / 2}]
        incr pairs
        if {abs($skew) >= abs($worst_skew)} {
          set worst_skew $skew
          set worst_pair $key
        }
      }
    }
    if {!$pairs} {
      puts "clock_skew: FAIL, no register pair between core_clk and ctrl_clk at $corner"
      fail "no register pair between core_clk and ctrl_clk at $corner"
    }
    puts [format "clock_skew: %s: %d register pairs, worst %+.1f ps from %s to %s" $corner $pairs $worst_skew {*}$worst_pair]
    set figure [format "%.1f ps at %s" [expr {abs($worst_skew)}] $corner]
    lappend skew_figures $figure
    if {abs($worst_skew) > $skew_limit_ps} {
      lappend skew_misses $figure
    }
  }
  set skew_verdict [expr {$estimate ? "ESTIMATE" : ([llength $skew_misses] ? "FAIL" : "PASS")}]
  set skew_line "clock_skew: $skew_verdict, [join $skew_figures {, }] between core_clk and ctrl_clk registers, limit $skew_limit_ps ps"
  foreach figure $skew_misses {
    lappend misses "skew $figure"
  }
}

# verdicts
if {$skew_line ne ""} {
  puts $skew_line
}
if {$estimate} {
  puts "flat_timing: ESTIMATE, $mode, without parasitics, not a sign-off result"
  exit 2
}
if {$unchecked} {
  lappend misses "$unchecked unclocked or unconstrained"
}
if {[llength $misses]} {
  puts "flat_timing: FAIL, $mode, [join $misses {, }]"
  exit 1
}
puts "flat_timing: PASS, $mode, setup and hold met at SS and FF"
exit 0
