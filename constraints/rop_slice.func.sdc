# rop_slice, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 938 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
# The flow sets ROP_FLOW_SCAN_FREE and leaves scan_en free, so that shift paths get
# hold repair.
if {![info exists ::env(ROP_FLOW_SCAN_FREE)]} {
  # Functional mode holds scan_en low, so the scan multiplexers pass D and the clock
  # gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Abstract views are written without drivers, because write_timing_model counts the
# clock port's driver into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The fakeram macros have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets. Every slice input is launched by a top flop and every output is
# captured by one, up to about 150 um away across the other slice column. Outside
# the slice that is about 60 ps clock to output, 80 ps of wire and repeaters and
# 30 ps of skew between the levels, so 300 ps is left outside and the slice keeps
# the rest of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set outside 300

# quads in, credit out
set quad_in [get_ports {in_valid in_data[*] in_be[*] in_surface[*] in_tile[*] in_offset[*]}]
set_input_delay {*}$core -max $outside $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max $outside [get_ports in_credit]
set_output_delay {*}$core -min 0 [get_ports in_credit]

# miss request and response
set miss_out [get_ports {miss_valid miss_kind miss_surface[*] miss_tile[*]}]
set_output_delay {*}$core -max $outside $miss_out
set_output_delay {*}$core -min 0 $miss_out
set rsp_in [get_ports {rsp_valid rsp_error rsp_data[*]}]
set_input_delay {*}$core -max $outside $rsp_in
set_input_delay {*}$core -min 0 $rsp_in

# blocks out
set block_out [get_ports {blk_valid blk_addr[*] blk_data[*] blk_be[*] blk_last}]
set_output_delay {*}$core -max $outside $block_out
set_output_delay {*}$core -min 0 $block_out
set_input_delay {*}$core -max $outside [get_ports blk_ready]
set_input_delay {*}$core -min 0 [get_ports blk_ready]

# fence, status and events
set control_in [get_ports {core_rst_n fence_req}]
set_input_delay {*}$core -max $outside $control_in
set_input_delay {*}$core -min 0 $control_in
set control_out [get_ports {fence_done init_done ev_merge ev_unmapped ev_fill_error ev_evict}]
set_output_delay {*}$core -max $outside $control_out
set_output_delay {*}$core -min 0 $control_out

# scan ports, half the period as at the top
set_input_delay {*}$core -max 469 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
# scan_en changes only between modes, and each mode holds it constant. The flow,
# which leaves it free, gives it the whole period, so that repair does not chase
# paths that neither mode times.
set_input_delay {*}$core -max [expr {[info exists ::env(ROP_FLOW_SCAN_FREE)] ? 0 : 469}] [get_ports scan_en]
set_output_delay {*}$core -max 469 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
