# Holds a placed database and the flow settings to the floorplan and scan targets.
# Run through ORFS so that the settings are in the environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=scripts/check_floorplan.tcl ROP_CHECK_ODB=...

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}
# Descriptor-table findings get a verdict of their own (floorplan_tables), which can
# be listed as open while every other rule still fails the check.
set table_failures {}
proc table_fail {message} {
  lappend ::table_failures $message
  puts "tables FAIL: $message"
}
proc pass {message} {
  puts "pass: $message"
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "flow setting $name is not set"
    return ""
  }
  return $::env($name)
}

# targets of each level
set targets {
  rop_slice {
    outline {182.304 99.36}
    top_layer M5
    utilisation {45 62}
    pins {
      west  M4 {in_* }
      east  M4 {blk_*}
      south M5 {core_clk core_rst_n miss_* rsp_* fence_* init_done ev_* scan_*}
    }
  }
  rop_write {
    outline {433.728 213.84}
    top_layer M7
    pins {
      west  M4 {quad*}
      east  M4 {wr0_* wr1_* fill_*}
      north M5 {csr_* core_clk ctrl_clk core_rst_n ctrl_rst_n}
      south M5 {perf_* scan_*}
    }
    tables {
      u_range_table {west 912}
      u_base_table {east 768}
    }
  }
}

set design [setting DESIGN_NAME]
set odb_file [setting ROP_CHECK_ODB]
if {![dict exists $targets $design]} {
  puts "check_floorplan: no targets for $design"
  exit 1
}
if {![file exists $odb_file]} {
  puts "check_floorplan: no database $odb_file"
  exit 1
}
set target [dict get $targets $design]
read_db $odb_file
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_llx die_lly die_urx die_ury
lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
puts "check_floorplan: $design from $odb_file"

# outline, within 1% of the one derived in the flow settings
lassign [dict get $target outline] plan_width plan_height
set width [expr {$die_urx - $die_llx}]
set height [expr {$die_ury - $die_lly}]
if {abs($width / $plan_width - 1) > 0.01 || abs($height / $plan_height - 1) > 0.01} {
  fail [format "outline %.2f x %.2f um, target %s x %s" $width $height $plan_width $plan_height]
} else {
  pass [format "outline %.2f x %.2f um" $width $height]
}

# routing layers
set top_layer [dict get $target top_layer]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not $top_layer"
} else {
  pass "routing up to $top_layer"
}

# Macros, blocks and cells. Fill and decap are left out, so that a routed database
# gives the same utilisation as a placed one.
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilisation: cells, taps and macros over the core
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $target utilisation]} {
  lassign [dict get $target utilisation] low high
  if {$utilisation < $low || $utilisation > $high} {
    fail [format "utilisation %.1f%%, outside %s%% to %s%%" $utilisation $low $high]
  } else {
    pass [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilisation $cell_area $macro_area $core_area]
  }
}

# keep-outs: no row within a macro's halo
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set intrusions 0
foreach inst $macros {
  lassign [box_um [$inst getBBox]] llx lly urx ury
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] row_llx row_lly row_urx row_ury
    if {$row_llx < $urx + $halo_x - 0.001 && $row_urx > $llx - $halo_x + 0.001 &&
        $row_lly < $ury + $halo_y - 0.001 && $row_ury > $lly - $halo_y + 0.001} {
      incr intrusions
      if {$intrusions <= 5} {
        fail "row [$row getName] inside the halo of [$inst getName]"
      }
    }
  }
}
if {!$intrusions} {
  pass "no row within $halo_x x $halo_y um of a macro"
}

# pin sides and layers
proc side_of {box} {
  lassign $box llx lly urx ury
  set distances [list \
    west [expr {$llx - $::die_llx}] east [expr {$::die_urx - $urx}] \
    south [expr {$lly - $::die_lly}] north [expr {$::die_ury - $ury}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}
set wrong_pins 0
set checked_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {side layer patterns} [dict get $target pins] {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $side
        set expected_layer $layer
      }
    }
  }
  set pins [$bterm getBPins]
  if {$expected eq "" || ![llength $pins]} {
    fail "pin $name has no side in the targets or no shape"
    incr wrong_pins
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side [side_of [box_um $box]]
      set layer [[$box getTechLayer] getName]
      if {$side ne $expected || $layer ne $expected_layer} {
        incr wrong_pins
        if {$wrong_pins <= 10} {
          fail "pin $name is on the $side edge on $layer, not $expected on $expected_layer"
        }
      }
    }
  }
  incr checked_pins
}
if {!$wrong_pins} {
  pass "$checked_pins pins on their sides"
}

# macro placement of each level
proc macros_named {macros master} {
  return [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
}
proc centre_x {inst} {
  lassign [box_um [$inst getBBox]] llx lly urx ury
  return [expr {($llx + $urx) / 2}]
}
proc centre_y {inst} {
  lassign [box_um [$inst getBBox]] llx lly urx ury
  return [expr {($lly + $ury) / 2}]
}
proc expect_orient {inst orient} {
  if {[$inst getOrient] ne $orient} {
    fail "[$inst getName] is [$inst getOrient], not $orient"
  }
}

foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

if {$design eq "rop_slice"} {
  set middle [expr {($core_llx + $core_urx) / 2}]
  set lookup [concat [macros_named $macros fakeram7_256x34] [macros_named $macros fakeram7_256x32] [macros_named $macros fakeram_256x64]]
  set combine [macros_named $macros fakeram7_128x64]
  if {[llength $lookup] != 4 || [llength $combine] != 4 || [llength $macros] != 8} {
    fail "expected 4 lookup and 4 combine macros, found [llength $lookup] and [llength $combine] of [llength $macros]"
  }
  # lookup macros in the west half with pins east
  foreach inst $lookup {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    if {$urx > $middle} {
      fail "[$inst getName] reaches into the east half"
    }
    expect_orient $inst MY
  }
  # combine macros in the east half as a 2x2 group, back to back
  set columns [lsort -real -unique [lmap inst $combine {centre_x $inst}]]
  set rows [lsort -real -unique [lmap inst $combine {centre_y $inst}]]
  if {[llength $columns] != 2 || [llength $rows] != 2} {
    fail "combine macros are not a 2x2 group"
  }
  foreach inst $combine {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    if {$llx < $middle} {
      fail "[$inst getName] reaches into the west half"
    }
    expect_orient $inst [expr {[centre_x $inst] == [lindex $columns 0] ? "R0" : "MY"}]
  }
  pass "slice macros placed and turned"
}

if {$design eq "rop_write"} {
  set slices [macros_named $macros rop_slice]
  if {[llength $slices] != 4} {
    fail "expected 4 slices, found [llength $slices]"
  }
  set die_middle_x [expr {($die_llx + $die_urx) / 2}]
  set die_middle_y [expr {($die_lly + $die_ury) / 2}]
  # slice s by its instance name: 0 north-west, 1 south-west, 2 north-east, 3 south-east
  set places {0 {west north R0} 1 {west south MX} 2 {east north R0} 3 {east south MX}}
  set boxes {}
  foreach inst $slices {
    if {![regexp {(\d+)} [$inst getName] -> index] || ![dict exists $places $index]} {
      fail "no slice number in [$inst getName]"
      continue
    }
    lassign [dict get $places $index] column row orient
    set x [centre_x $inst]
    set y [centre_y $inst]
    if {($column eq "west") != ($x < $die_middle_x) || ($row eq "north") != ($y > $die_middle_y)} {
      fail "slice $index ([$inst getName]) is not in the $row-$column"
    }
    expect_orient $inst $orient
    dict set boxes $index [box_um [$inst getBBox]]
  }
  if {[dict size $boxes] == 4} {
    set vertical [expr {[lindex [dict get $boxes 2] 0] - [lindex [dict get $boxes 0] 2]}]
    set horizontal [expr {[lindex [dict get $boxes 0] 1] - [lindex [dict get $boxes 1] 3]}]
    if {$vertical > 12.0 || $horizontal > 12.0 || $vertical < 0 || $horizontal < 0} {
      fail [format "channels %.2f and %.2f um, limit 12" $vertical $horizontal]
    } else {
      pass [format "slices in a 2x2 array, channels %.2f and %.2f um" $vertical $horizontal]
    }
    set east_edge [lindex [dict get $boxes 2] 2]
    foreach inst [macros_named $macros fakeram_256x64] {
      lassign [box_um [$inst getBBox]] llx lly urx ury
      if {$llx < $east_edge} {
        fail "L2 macro [$inst getName] is not in the east strip"
      }
      expect_orient $inst R0
    }
  }

  # descriptor tables in their strips, as top_macros.tcl places the slices
  set slice_master [[ord::get_db] findMaster rop_slice]
  set west_x [setting ROP_WEST_STRIP]
  set channel_low [expr {$west_x + [um [$slice_master getWidth]]}]
  set channel_high [expr {$channel_low + [setting ROP_CHANNEL]}]
  set east_x [expr {$channel_high + [um [$slice_master getWidth]]}]
  set row_gap_low [expr {[setting ROP_EDGE_GAP] + [um [$slice_master getHeight]]}]
  set row_gap_high [expr {$row_gap_low + [setting ROP_CHANNEL]}]
  set strips [dict create west [list $core_llx $west_x] east [list $east_x $core_urx]]
  dict for {prefix table} [dict get $target tables] {
    lassign $table strip planned
    lassign [dict get $strips $strip] low high
    set flops 0
    set places {}
    foreach inst [$block getInsts] {
      if {![string match "$prefix.*" [$inst getName]] || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
      incr flops
      lassign [box_um [$inst getBBox]] llx lly urx ury
      if {$llx >= $low - 0.001 && $urx <= $high + 0.001} {
        set place "its strip"
      } elseif {$llx >= $channel_low - 0.001 && $urx <= $channel_high + 0.001} {
        set place "the vertical channel"
      } elseif {$urx <= $west_x + 0.001 || $llx >= $east_x - 0.001} {
        set place "the other strip"
      } elseif {($lly + $ury) / 2 > $row_gap_low && ($lly + $ury) / 2 < $row_gap_high} {
        set place "the horizontal channel"
      } else {
        set place "an edge gap"
      }
      dict incr places $place
      if {$place ne "its strip" && [dict get $places $place] == 1} {
        table_fail [format "%s at %.2f, %.2f um is in %s" [$inst getName] $llx $lly $place]
      }
    }
    set inside [expr {[dict exists $places "its strip"] ? [dict get $places "its strip"] : 0}]
    set strip_text [format "the %s strip (x %.2f to %.2f um)" $strip $low $high]
    if {$flops != $planned} {
      table_fail "found $flops $prefix flops, planned $planned"
    } elseif {$inside != $flops} {
      set outside [lmap place [dict keys $places] {
        expr {$place eq "its strip" ? [continue] : "[dict get $places $place] in $place"}
      }]
      table_fail "[expr {$flops - $inside}] of $flops $prefix flops outside $strip_text: [join $outside {, }]"
    } else {
      pass "$flops $prefix flops in $strip_text"
    }
  }
  if {[llength $table_failures]} {
    puts "floorplan_tables: FAIL, [llength $table_failures] finding(s)"
  } else {
    puts "floorplan_tables: PASS"
  }
}

# SLVT share of the logic cells, taps and fill left out
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 0}]
if {$slvt_share > 35.0} {
  fail [format "SLVT is %.1f%% of %d cells, limit 35%%" $slvt_share $logic_cells]
} else {
  pass [format "SLVT %.1f%% of %d cells" $slvt_share $logic_cells]
}

# scan: no plain flop left, every scan enable and clock gate test pin on scan_en,
# through the buffers that placement puts on it
proc buffered_from {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set scan_net [[$block findBTerm scan_en] getNet]
set scan_flops 0
set plain 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    incr plain
    if {$plain <= 5} {
      fail "[$inst getName] is a $master, not a scan flop"
    }
  }
  if {[regexp {^(SDFH|ICG)} $master]} {
    if {[regexp {^SDFH} $master]} {
      incr scan_flops
    }
    set se [$inst findITerm SE]
    if {[$se getNet] eq "NULL" || [buffered_from [$se getNet]] ne $scan_net} {
      incr loose
      if {$loose <= 5} {
        fail "SE of [$inst getName] is not on scan_en"
      }
    }
  }
}
if {!$scan_flops} {
  fail "no scan flops"
} elseif {!$plain && !$loose} {
  pass "$scan_flops scan flops, none left plain, every SE on scan_en"
}

# scan chains of each level, by the clock port of their domain, and the chains that
# pass through a hardened block as {master chains a copy}
set chain_targets {
  rop_slice {
    domains {core_clk {0 1}}
    blocks {}
  }
  rop_write {
    domains {core_clk {8 9 10 11 12 13 14} ctrl_clk {15}}
    blocks {rop_slice 2}
  }
}
set chain_target [dict get $chain_targets $design]

# clock port of a clock pin, through buffers and clock gates
set clock_roots {}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::clock_roots [$net getId]]} {
      return [dict get $::clock_roots [$net getId]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_roots [$net getId] [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs fed by a net, through the buffers that repair puts on it: SI pins,
# a block's scan_in pins and scan_out ports.
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      set pin_name [[$pin getMTerm] getName]
      if {[regexp {^SDFH} [$master getName]] && $pin_name eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[$master isBlock] && [string match scan_in* $pin_name]} {
        lappend loads [list block $pin]
      } elseif {[regexp {^(BUF|HB)} [$master getName]] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

proc bit_of {name} {
  if {![regexp {\[(\d+)\]$} $name -> bit]} {
    return -1
  }
  return $bit
}

set chain_of {}
set chain_lengths {}
set broken_chains 0
set mixed 0
dict for {clock chains} [dict get $chain_target domains] {
  foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      fail "no port scan_in\[$chain\]"
      incr broken_chains
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {$end eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] kind object
      switch $kind {
        port {
          set end [expr {[bit_of [$object getName]] == $chain ? "done" : "on [$object getName]"}]
        }
        block {
          set end "in [[$object getInst] getName]"
        }
        flop {
          if {[dict exists $chain_of [$object getId]]} {
            set end "at [$object getName], already on chain [dict get $chain_of [$object getId]]"
            break
          }
          dict set chain_of [$object getId] $chain
          incr length
          set flop_clock [clock_root [$object findITerm CLK]]
          if {$flop_clock ne $clock} {
            incr mixed
            if {$mixed <= 5} {
              fail "[$object getName] on chain $chain of $clock is clocked from '$flop_clock'"
            }
          }
          set net [[$object findITerm QN] getNet]
        }
      }
    }
    if {$end ne "done"} {
      incr broken_chains
      fail "chain $chain from scan_in\[$chain\] ends $end, not on scan_out\[$chain\]"
    }
    dict set chain_lengths $chain $length
  }

  # balance within the domain
  set lengths [lmap chain $chains {dict get $chain_lengths $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "$clock chains from $shortest to $longest flops"
  } elseif {!$broken_chains} {
    pass "$clock chains [join $chains {, }] of $shortest to $longest flops"
  }
}

# every scan flop on one chain
set unchained 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $chain_of [$inst getId]]} {
    incr unchained
    if {$unchained <= 5} {
      fail "[$inst getName] is on no chain"
    }
  }
}
if {$unchained} {
  fail "$unchained scan flops on no chain"
} elseif {!$broken_chains && !$mixed} {
  pass "[dict size $chain_of] scan flops, each on exactly one chain of its own clock domain"
}

# Chains through a hardened block: scan_in[n * s + k] enters copy s as its chain k
# and leaves it for scan_out[n * s + k].
set block_chains [dict get $chain_target blocks]
if {[llength $block_chains]} {
  lassign $block_chains block_master per_copy
  set wrong_links 0
  set links 0
  foreach inst [macros_named $macros $block_master] {
    if {![regexp {(\d+)} [$inst getName] -> copy]} {
      fail "no copy number in [$inst getName]"
      continue
    }
    foreach pin [$inst getITerms] {
      set pin_name [[$pin getMTerm] getName]
      set bit [bit_of $pin_name]
      if {$bit < 0 || ![string match scan_* $pin_name] || [string match scan_en* $pin_name]} continue
      set chain [expr {$per_copy * $copy + $bit}]
      incr links
      if {[string match scan_in* $pin_name]} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set ok [expr {$port ne "NULL" && [lsearch -exact [scan_loads [$port getNet]] [list block $pin]] >= 0}]
      } else {
        set loads [scan_loads [$pin getNet]]
        set ok [expr {[llength $loads] == 1 && [lindex $loads 0 0] eq "port" &&
                      [[lindex $loads 0 1] getName] eq "scan_out\[$chain\]"}]
      }
      if {!$ok} {
        incr wrong_links
        fail "[$inst getName]/$pin_name is not on chain $chain"
      }
    }
  }
  if {$links != 2 * $per_copy * [llength [macros_named $macros $block_master]]} {
    fail "found $links scan pins on $block_master copies"
  } elseif {!$wrong_links} {
    pass "$links scan pins of the $block_master copies on their chains"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: FAIL, [llength $failures] finding(s)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
