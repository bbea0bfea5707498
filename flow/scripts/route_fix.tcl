# Last router violations of a routed level, by incremental route
#
# The nets that the detailed router's last report names lose their wires and are
# routed again with the rest in place (route_fix_droute.tcl, a session each round),
# up to ROP_FIX_ROUNDS times while violations remain. A round without keep-outs
# that leaves no fewer violations than it began with is dropped, and the stage ends
# with the database before it. The slice of run 75 ended its 30 passes with three,
# two wire ends 13 nm from the residency lines SRAM's obstruction, which the
# router's search around them did not clear.
set scripts [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set stem $::env(ROP_FIX_STEM)
set report $::env(ROP_FIX_DRC)
set rounds 3
if {[info exists ::env(ROP_FIX_ROUNDS)] && $::env(ROP_FIX_ROUNDS) ne ""} {
  set rounds $::env(ROP_FIX_ROUNDS)
}

# Markers, the nets that they name, and a keep-out for each marker between a net
# and an instance, along that instance's edge (route_fix_droute.tcl). The router put
# the same via beside the residency lines SRAM's edge in every route of the net
# without one, and with a keep-out around the marker it put it just past the
# keep-out, further along the edge (run 75).
proc marked_nets {report} {
  if {![file exists $report]} {
    error "route_fix: no router report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  set keepouts {}
  set instance {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> text_sources]} {
      # words, not a list, since escaped names keep their backslashes
      set sources [regexp -all -inline {\S+} $text_sources]
      set instance [lsearch -inline -glob $sources inst:*]
      foreach source $sources {
        if {[string match net:* $source]} { dict set nets [string range $source 4 end] 1 }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer] && $instance ne {}} {
      lappend keepouts [list $layer $x1 $y1 $x2 $y2 [string range $instance 5 end]]
    }
  }
  return [list [regexp -all {violation type:} $text] [dict keys $nets] $keepouts]
}

# ROP_FIX_FIRST_ROUND continues a stage that was stopped: ROP_FIX_DB and ROP_FIX_DRC
# then name the last round's database and report.
set first 1
if {[info exists ::env(ROP_FIX_FIRST_ROUND)] && $::env(ROP_FIX_FIRST_ROUND) ne ""} {
  set first $::env(ROP_FIX_FIRST_ROUND)
}
file copy -force $results/$::env(ROP_FIX_DB) $results/$stem.odb
file copy -force $results/$::env(ROP_FIX_SDC) $results/$stem.sdc
for {set round $first} {$round <= $rounds} {incr round} {
  lassign [marked_nets $report] markers names keepouts
  puts "route_fix: round $round, $markers violations on [llength $names] nets, [llength $keepouts] beside an instance ([file tail $report])"
  if {$markers == 0 || $names eq {}} break

  set list $results/${stem}_nets.txt
  set channel [open $list w]
  puts $channel [join $names "\n"]
  close $channel
  set ::env(ROP_FIX_KEEPOUTS) $results/${stem}_keepouts.txt
  set channel [open $::env(ROP_FIX_KEEPOUTS) w]
  puts $channel [join $keepouts "\n"]
  close $channel

  # Route session. On a routed level the router can find no access to a pin of an
  # untouched net (DRT-1231, as in the post-route ECO), so that pin's net is routed
  # again as well, in a new session, up to six times.
  file rename -force $results/$stem.odb $results/${stem}_in.odb
  file copy -force $report $::env(REPORTS_DIR)/${stem}_in_drc.rpt
  set ::env(ROP_FIX_ROUTE_DB) ${stem}_in.odb
  set ::env(ROP_FIX_NETS) $list
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set log $::env(LOG_DIR)/${stem}_route_${round}_$attempt.log
    set status [catch {exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
                         $scripts/route_fix_droute.tcl > $log 2>@1} message]
    if {$status == 0 && [file exists $results/$stem.odb]} break
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} [read $channel]]
    close $channel
    if {$pins eq {} || $attempt == 6} {
      error "route_fix: route session $round.$attempt stopped ($log): $message"
    }
    set channel [open $list a]
    foreach {match inst pin} $pins {
      puts $channel [list pin $inst $pin]
    }
    close $channel
    puts "route_fix: session $round.$attempt found no access to [expr {[llength $pins] / 3}] pins, their nets are routed again"
  }
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  file copy -force $report $::env(REPORTS_DIR)/${stem}_round${round}_drc.rpt

  # A round without progress is dropped, unless it had keep-outs, whose own
  # markers go with them (the slice's first round of run 75 went from 3 to 5 so,
  # and its second to 0). On run 75's top the one wire left after round 1, 3 nm
  # from a VSS via stack's M3 pad in the west strip, was still there after the
  # first pass of a round that routed its net again alone, and a round that took
  # off the 103 nets around it as well stood at 16 violations after 21 passes.
  set left [lindex [marked_nets $report] 0]
  if {$keepouts eq {} && $left >= $markers} {
    puts "route_fix: round $round left $left violations, no fewer than its $markers: the database before it is kept"
    file rename -force $results/${stem}_in.odb $results/$stem.odb
    file copy -force $::env(REPORTS_DIR)/${stem}_in_drc.rpt $report
    break
  }
}
lassign [marked_nets $report] markers names keepouts
puts "route_fix: $markers violations left ([file tail $report])"
