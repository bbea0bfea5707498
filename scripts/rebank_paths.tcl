# Read cycle of the combine data macros in the routed slice, at SS with OCV
# Run by make rebank-paths, which sets the ROP_REBANK_* variables.

proc fail {message} {
  puts "rebank_paths: FAIL, $message"
  exit 1
}
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}
proc require {file} {
  if {![file readable $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
  return $file
}

set root [file dirname [file dirname [file normalize [info script]]]]
set slice [setting ROP_REBANK_SLICE]
set netlist [require $slice/layout/final.v]
set parasitics [require $slice/parasitics/SS.spef]
set sdc [require $root/constraints/rop_slice.func.sdc]

# libraries, the kit's SS cells and the SRAMs' typical views
foreach library [concat [setting ROP_REBANK_LIBS_SS] [setting ROP_REBANK_MACRO_LIBS]] {
  read_liberty [require $library]
}
read_verilog $netlist
link_design rop_slice

sta::redirect_string_begin
read_spef $parasitics
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[regexp {Warning|Error} $line]} {
    fail "reading $parasitics: [string trim $line]"
  }
}

set ::clock_tree_built 1
read_sdc $sdc

# combine data macros
set macros [get_cells -filter "ref_name == fakeram7_128x64" *]
if {[llength $macros] != 4} {
  fail "the slice has [llength $macros] fakeram7_128x64 macros, not 4"
}
set clocks [get_pins -of_objects $macros -filter "name == clk"]
set inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
if {[llength $clocks] != 4 || ![llength $inputs]} {
  fail "no clock or input pins found on the combine macros"
}

# The read route is every path launched at a macro's clock. The bank select is the
# address and enable multiplexing in front of the macros, which must settle in the
# cycle before the read.
puts "rebank_paths: routed slice [file normalize $slice], SS, 5% OCV, 10% on the SRAMs' typical view"
puts "rebank_paths: whole slice, worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
foreach {label arguments} [list "read route" [list -from $clocks] "bank select" [list -to $inputs]] {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $label path found"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "rebank_paths: %s, worst slack %.1f ps, %s to %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
