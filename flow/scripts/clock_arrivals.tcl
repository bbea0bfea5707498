# Register clock arrivals, saved at one estimate and compared at another

proc save_clock_arrivals {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# The worst differences are printed, and the largest is returned in ps. A pin that
# the second estimate no longer times counts as an error, not as a match.
proc compare_clock_arrivals {before label {count 10}} {
  set after [save_clock_arrivals]
  set rows {}
  dict for {name arrival} $before {
    if {![dict exists $after $name]} {
      utl::error FLW 930 "clock_arrivals: $name has no arrival at $label"
    }
    lappend rows [list [expr {[dict get $after $name] - $arrival}] $name $arrival [dict get $after $name]]
  }
  if {[llength $rows] == 0} {
    utl::error FLW 931 "clock_arrivals: no register clock pin to compare"
  }
  set rows [lsort -real -decreasing -index 0 [lmap row $rows {lreplace $row 0 0 [expr {abs([lindex $row 0])}]}]]
  set late 0
  set early 0
  foreach row $rows {
    lassign $row change name first second
    if {$second > $first} { incr late } else { incr early }
  }
  puts "clock_arrivals: [llength $rows] register clock pins, $late later and $early earlier at $label"
  set count_all [llength $rows]
  set median [lindex $rows [expr {$count_all / 2}] 0]
  set tenth [lindex $rows [expr {$count_all / 10}] 0]
  puts [format "clock_arrivals: difference at $label, median %.1f ps, one pin in ten over %.1f ps" $median $tenth]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row change name first second
    puts [format "clock_arrivals: %-70s %8.1f %8.1f %+7.1f ps" $name $first $second [expr {$second - $first}]]
  }
  return [lindex $rows 0 0]
}
