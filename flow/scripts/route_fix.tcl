# Last router violations of a routed level, by incremental route
#
# The nets that the detailed router's last report names lose their wires and are
# routed again with the rest in place (route_fix_droute.tcl, a session each round),
# up to ROP_FIX_ROUNDS times while violations remain; from the second round on, so
# do the nets of the instances around each violation against a supply's wires. The
# slice of run 75 ended its 30 passes with three, two wire ends 13 nm from the
# residency lines SRAM's obstruction, which the router's search around them did not
# clear.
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
  set boxes {}
  set instance {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> text_sources]} {
      # words, not a list, since escaped names keep their backslashes
      set sources [regexp -all -inline {\S+} $text_sources]
      set instance [lsearch -inline -glob $sources inst:*]
      set marker_nets {}
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
          lappend marker_nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer]} {
      lappend boxes [list $x1 $y1 $x2 $y2 $marker_nets]
      if {$instance ne {}} {
        lappend keepouts [list $layer $x1 $y1 $x2 $y2 [string range $instance 5 end]]
      }
    }
  }
  set markers [regexp -all {violation type:} $text]
  if {[llength $boxes] != $markers} {
    error "route_fix: $markers violations but [llength $boxes] boxes in $report"
  }
  return [list $markers [dict keys $nets] $keepouts $boxes]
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
  lassign [marked_nets $report] markers names keepouts boxes
  puts "route_fix: round $round, $markers violations on [llength $names] nets, [llength $keepouts] beside an instance ([file tail $report])"
  if {$markers == 0 || $names eq {}} break

  # From the second round on, a violation against a supply net's shape also takes
  # the wires off every net on a pin of an instance within 1 um of it, so that the
  # router lays the whole neighbourhood out anew, since the supply's wires stay
  # (route_fix_droute.tcl decides which net is a supply). On run 75's top a wire on
  # the M3 track beside a VSS via stack in the west strip stood 3 nm from the
  # stack's M3 pad after the level's 30 passes and again after a round of its own.
  set list $results/${stem}_nets.txt
  set channel [open $list w]
  puts $channel [join $names "\n"]
  if {$round > 1} {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 marker_nets
      puts $channel [list area [expr {$x1 - 1.0}] [expr {$y1 - 1.0}] [expr {$x2 + 1.0}] [expr {$y2 + 1.0}] {*}$marker_nets]
    }
  }
  close $channel
  set ::env(ROP_FIX_KEEPOUTS) $results/${stem}_keepouts.txt
  set channel [open $::env(ROP_FIX_KEEPOUTS) w]
  puts $channel [join $keepouts "\n"]
  close $channel

  # Route session. On a routed level the router can find no access to a pin of an
  # untouched net (DRT-1231, as in the post-route ECO), so that pin's net is routed
  # again as well, in a new session, up to six times.
  file rename -force $results/$stem.odb $results/${stem}_in.odb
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
}
lassign [marked_nets $report] markers names keepouts boxes
puts "route_fix: $markers violations left ([file tail $report])"
