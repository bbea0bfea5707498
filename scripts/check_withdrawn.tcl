#!/usr/bin/env tclsh
# Fails when a netlist instantiates a withdrawn SRAM shape, or cannot be read.
# Usage: tclsh scripts/check_withdrawn.tcl NETLIST.v ...

set withdrawn {fakeram_256x128}

if {![llength $argv]} {
  puts stderr "usage: check_withdrawn.tcl NETLIST.v ..."
  exit 2
}

set found 0
foreach netlist $argv {
  if {[catch {open $netlist r} handle]} {
    puts stderr "check_withdrawn: cannot read $netlist"
    exit 1
  }
  set text [read $handle]
  close $handle
  if {![regexp {\mmodule\M} $text]} {
    puts stderr "check_withdrawn: $netlist holds no module"
    exit 1
  }

  # an instance is the cell name followed by an instance name and its connections
  set line_number 0
  foreach line [split $text \n] {
    incr line_number
    foreach shape $withdrawn {
      if {[regexp "^\\s*\\\\?$shape\\s+\\S+\\s*\\(" $line]} {
        puts "check_withdrawn: $netlist:$line_number instantiates $shape"
        incr found
      }
    }
  }
}

if {$found} {
  puts "check_withdrawn: FAIL, $found instance(s) of a withdrawn shape"
  exit 1
}
puts "check_withdrawn: PASS, [llength $argv] netlist(s) use released shapes only"
