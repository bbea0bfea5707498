# Fails a placed database on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply. Run through ORFS:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=scripts/check_place.tcl ROP_CHECK_ODB=...

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

set odb_file $::env(ROP_CHECK_ODB)
if {![file exists $odb_file]} {
  puts "check_place: no database $odb_file"
  exit 1
}
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints as sign-off reads them: every query in each mode's SDC must find
# something. The shift SDC goes first, so the functional one stays in force.
unset -nocomplain ::env(ROP_FLOW_SCAN_FREE)
set ::sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::checked_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::sdc_misses "COMMAND $args"
    }
    return $found
  }]
}
set sdc_dir [file dirname $::env(ROP_SDC)]
foreach mode {shift func} {
  set ::sdc_misses {}
  set sdc $sdc_dir/$::env(DESIGN_NAME).$mode.sdc
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc does not read: $message"
  }
  foreach miss $::sdc_misses {
    fail "[file tail $sdc]: '$miss' matches nothing"
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}

# unconstrained endpoints and unclocked registers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {There (is|are) (\d+) } $line -> verb count] && $count > 0} {
    fail "check_setup: [string trim $line]"
  }
}

# macros: fixed, inside the die, on the grid, overlapping nothing
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies: every supply pin on a net of its kind, and each grid in one piece
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
# every macro's supply pins have vias from the grid landing on them
foreach net_name {VDD VSS} {
  set inside {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      foreach inst $macros {
        set box [$inst getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          dict lappend inside [$inst getName] $shape
        }
      }
    }
  }
  foreach inst $macros {
    set landed 0
    set iterm [$inst findITerm $net_name]
    if {$iterm ne "NULL" && [dict exists $inside [$inst getName]]} {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        foreach shape [dict get $inside [$inst getName]] {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq [$layer getName] &&
              [$shape xMin] < [$rect xMax] && [$shape xMax] > [$rect xMin] &&
              [$shape yMin] < [$rect yMax] && [$shape yMax] > [$rect yMin]} {
            incr landed
          }
        }
      }
    }
    if {!$landed} {
      fail "macro [$inst getName] has no $net_name via from the grid"
    }
  }
}

# Before detailed placement the cells are off their rows, so only the grid itself
# can be checked.
set grid_args {}
if {[regexp {/([12]_|3_[123]_)[^/]*$} $odb_file]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "check_place: FAIL, [llength $failures] finding(s)"
  exit 1
}
puts "check_place: PASS, [llength $macros] macros"
exit 0
