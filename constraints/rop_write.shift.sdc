# rop_write, scan shift mode (ps, fF)

# clocks, both at the shift rate with coinciding edges
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
# Shift mode holds scan_en high, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The L2 fakeram macros have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budgets, 40% of the shift period on every port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# core domain: west, east and fill ports, perf events, core reset and scan
set core_in [get_ports [concat {quad*_valid quad*_data[*] quad*_be[*] quad*_addr[*] quad*_surface[*]
  wr*_ready fill_arready fill_rvalid fill_rdata[*] fill_rid[*] fill_rresp[*] fill_rlast
  core_rst_n} $core_scan_in]]
set core_out [get_ports [concat {quad*_ready wr*_valid wr*_addr[*] wr*_data[*] wr*_be[*] wr*_last
  fill_arvalid fill_araddr[*] fill_arid[*] fill_rready perf_merge[*] perf_drop[*] perf_evict[*]} $core_scan_out]]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# control domain: AXI4-Lite, control reset and scan chain 15
set ctrl_in [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*]
  csr_bready csr_arvalid csr_araddr[*] csr_rready ctrl_rst_n scan_in[15]}]
set ctrl_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready
  csr_rvalid csr_rdata[*] csr_rresp[*] scan_out[15]}]
set_input_delay {*}$ctrl -max 4000 $ctrl_in
set_input_delay {*}$ctrl -min 0 $ctrl_in
set_output_delay {*}$ctrl -max 4000 $ctrl_out
set_output_delay {*}$ctrl -min 0 $ctrl_out
