#!/usr/bin/env tclsh
# Hand-off views of rop_slice and rop_write, checked against the sign-off run that judged them.
# Usage: tclsh scripts/handoff.tcl -build DIR -signoff DIR -sdc DIR -out DIR -commit ID check|copy
package require json

set options [dict create -build "" -signoff "" -sdc "" -out "" -commit ""]
set command [lindex $argv end]
foreach {key value} [lrange $argv 0 end-1] {
  if {![dict exists $options $key]} {
    puts stderr "handoff: unknown option $key"
    exit 2
  }
  dict set options $key $value
}
if {$command ni {check copy} || [llength $argv] != 11} {
  puts stderr "usage: handoff.tcl -build DIR -signoff DIR -sdc DIR -out DIR -commit ID check|copy"
  exit 2
}
set build [file normalize [dict get $options -build]]
set signoff [file normalize [dict get $options -signoff]]
set sdc [file normalize [dict get $options -sdc]]
set out [file normalize [dict get $options -out]]
set commit [dict get $options -commit]

set problems 0
proc problem {text} {
  global problems
  puts "handoff: $text"
  incr problems
}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# sign-off runs
# A level's run is its report, whose inputs list the sha256 of every file it read.
set corners {SS slow TT typical FF fast}
set reports {}
foreach level {rop_slice rop_write} {
  set report $signoff/$level/report.json
  if {[catch {open $report} handle]} {
    problem "no sign-off report $report"
    continue
  }
  set text [read $handle]
  close $handle
  if {[catch {json::json2dict $text} parsed]} {
    problem "cannot parse $report"
    continue
  }
  if {![dict exists $parsed inputs] || ![dict exists $parsed verdict]} {
    problem "$report has no inputs or no verdict"
    continue
  }
  set date [clock format [file mtime $report] -format "%Y-%m-%d %H:%M UTC" -timezone :UTC]
  dict set reports $level [dict create inputs [dict get $parsed inputs] verdict [dict get $parsed verdict] date $date]
}

# views of each level: name in the hand-off, source, and the level whose sign-off read the source
proc views {level} {
  global build signoff sdc corners
  set results $build/$level/results/asap7/$level/base
  set list [list $level.gds $results/6_final.gds $level]
  if {$level eq "rop_slice"} {
    lappend list $level.lef $build/rop_slice/views/rop_slice.lef rop_write
    foreach {corner role} $corners {
      lappend list ${level}_$corner.lib $build/rop_slice/views/rop_slice_$role.lib rop_write
    }
  } else {
    lappend list $level.lef $build/rop_write/views/rop_write.lef ""
    foreach {corner role} $corners {
      lappend list ${level}_$corner.lib $build/rop_write/views/rop_write_$role.lib ""
    }
  }
  lappend list $level.v $signoff/$level/layout/final.v ""
  lappend list $level.pg.v $signoff/$level/layout/final.pg.v ""
  foreach {corner role} $corners {
    lappend list ${level}_$corner.spef $signoff/$level/parasitics/$corner.spef ""
  }
  foreach mode {func shift} {
    lappend list $level.$mode.sdc $sdc/$level.$mode.sdc $level
  }
  return $list
}

# The report names a file by its path from the project's root, with the build folder
# as sign-off was told it, so a build file is found by its path inside that folder.
proc judged {level path} {
  global reports build sdc
  if {![dict exists $reports $level]} {
    return ""
  }
  if {[string first $build/ $path] == 0} {
    set tail [string range $path [string length $build/] end]
  } else {
    set tail constraints/[file tail $path]
  }
  dict for {name hash} [dict get $reports $level inputs] {
    if {$name eq $tail || [string match "*/$tail" $name]} {
      return $hash
    }
  }
  return ""
}

proc check_judged {level path} {
  set hash [judged $level $path]
  if {$hash eq ""} {
    problem "$path is not among the inputs of $level's sign-off run"
  } elseif {[sha256 $path] ne $hash} {
    problem "$path differs from the file that $level's sign-off run read"
  }
}

# inputs
# The top's views are written between the two commands, so check only needs what
# they are written from.
foreach level {rop_slice rop_write} {
  foreach {name path reader} [views $level] {
    if {$command eq "check" && [string match $build/rop_write/views/* $path]} continue
    if {![file isfile $path]} {
      problem "missing $path"
    } elseif {$reader ne ""} {
      check_judged $reader $path
    }
  }
}

foreach level {rop_slice rop_write} {
  set database $build/$level/results/asap7/$level/base/6_final.odb
  if {![file isfile $database]} {
    problem "missing $database"
    continue
  }
  check_judged $level $database
  if {$command eq "check" && $level eq "rop_write"} continue
  foreach view [glob -nocomplain $build/$level/views/$level.lef $build/$level/views/${level}_*.lib] {
    if {[file mtime $view] < [file mtime $database]} {
      problem "$view is older than $database"
    }
  }
}

if {$commit eq "" || [string match *-dirty $commit]} {
  problem "no clean commit to name (given: '$commit')"
}

if {$problems} {
  puts "handoff: FAIL, $problems problem(s), nothing copied"
  exit 1
}
if {$command eq "check"} {
  puts "handoff: PASS, inputs of both levels present and judged"
  exit 0
}

# copy and manifest
file mkdir $out
set manifest [open $out/MANIFEST.csv.tmp w]
puts $manifest "file,bytes,sha256,source,run,verdict,commit"
set count 0
foreach level {rop_slice rop_write} {
  file delete -force $out/$level
  file mkdir $out/$level
  set run "$build [dict get $reports $level date]"
  set verdict [dict get $reports $level verdict]
  foreach {name path reader} [views $level] {
    file copy $path $out/$level/$name
    set copy $out/$level/$name
    puts $manifest [join [list $level/$name [file size $copy] [sha256 $copy] $path $run $verdict $commit] ,]
    incr count
  }
}
close $manifest
file rename -force $out/MANIFEST.csv.tmp $out/MANIFEST.csv
puts "handoff: PASS, $count files in $out, listed in $out/MANIFEST.csv"
