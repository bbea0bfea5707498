# Scan insertion, first half: every DFFHQN becomes the SDFH of the same drive and Vt.
# SE goes to scan_en and SI to the flop's own QN until the chains are stitched.

# Instances left as plain flops, as {pattern reason} pairs. None so far.
set unscanned {}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en port"
}
set scan_net [$scan_port getNet]

# swap
set swapped 0
set by_master {}
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $old -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 902 "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_net
  if {[dict exists $nets QN]} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }

  incr swapped
  dict incr by_master [$master getName]
}

# anything sequential left must be documented
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDFL)} $master]} continue
  set documented 0
  foreach {pattern reason} $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set documented 1
    }
  }
  if {!$documented} {
    lappend left "[$inst getName] ($master)"
  }
}

set report [open $::env(REPORTS_DIR)/scan_swap.rpt w]
puts $report "flops swapped: $swapped"
dict for {master count} $by_master {
  puts $report "  $master $count"
}
puts $report "left unswapped: [llength $left]"
foreach line $left {
  puts $report "  $line"
}
close $report

puts "scan_swap: $swapped flops swapped to SDFH, [llength $left] left"
if {[llength $left]} {
  utl::error FLW 903 "scan_swap: flops without a scan twin: [lrange $left 0 9]"
}
