#!/usr/bin/env tclsh
# Fails when SLVT cells exceed the specification's share at any level of a netlist.
# Usage: tclsh scripts/check_vt_share.tcl NETLIST.v ...

set limit_pct 35.0

proc fail {message} {
  puts "check_vt_share: FAIL, $message"
  exit 1
}

if {![llength $argv]} {
  puts stderr "usage: check_vt_share.tcl NETLIST.v ..."
  exit 2
}

# cells by module and threshold voltage
set counts {}
foreach netlist $argv {
  if {[catch {open $netlist r} handle]} {
    fail "cannot read $netlist"
  }
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  regsub -all {\mendmodule\M} $text ";" text

  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} continue
    if {[regexp {^module (\S+?)\s*(\(|$)} $statement -> name]} {
      set module $name
      dict set counts $module {cells 0 slvt 0}
      continue
    }
    if {[regexp {^(input|output|inout|wire|supply0|supply1|tri)\M} $statement] || [regexp {^assign } $statement]} {
      continue
    }
    if {$module eq "" || ![regexp {^(\\?\S+) (\\\S+ |[A-Za-z_][\w$]* ?)\((.*)\)$} $statement -> master instance pins]} {
      fail "$netlist: cannot parse '[string range $statement 0 80]'"
    }
    # Standard cells only: macros, hardened blocks, taps, fill and decap stay out.
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    dict with counts $module {
      incr cells
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }
  if {$module eq ""} {
    fail "$netlist holds no module"
  }
}

# share of each level
set figures {}
set misses {}
dict for {module figure} $counts {
  dict with figure {
    if {!$cells} {
      fail "$module has no standard cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "check_vt_share: %s: %d of %d cells SLVT, %.1f%%" $module $slvt $cells $share]
    lappend figures [format "%.1f%% in %s" $share $module]
    if {$share > $limit_pct} {
      lappend misses $module
    }
  }
}
if {[llength $misses]} {
  fail "SLVT [join $figures {, }], limit $limit_pct%"
}
puts "check_vt_share: PASS, SLVT [join $figures {, }], limit $limit_pct%"
