# rop_write, functional mode (ps, fF)

# clocks
# ctrl_clk is core_clk divided by two outside the unit, and its rising edges meet core_clk's
# rising edges at the pins, so both start at 0 and paths between them get one core period.
create_clock -name core_clk -period 938 [get_ports core_clk]
create_clock -name ctrl_clk -period 1876 -waveform {0 938} [get_ports ctrl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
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
# The L2 fakeram macros have only a typical view, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# west quad ports
set quad_in [get_ports {quad*_valid quad*_data[*] quad*_be[*] quad*_addr[*] quad*_surface[*]}]
set_input_delay {*}$core -max 375 $quad_in
set_input_delay {*}$core -min 0 $quad_in
set_output_delay {*}$core -max 375 [get_ports quad*_ready]
set_output_delay {*}$core -min 0 [get_ports quad*_ready]

# east write ports
set write_out [get_ports {wr*_valid wr*_addr[*] wr*_data[*] wr*_be[*] wr*_last}]
set_input_delay {*}$core -max 470 [get_ports wr*_ready]
set_input_delay {*}$core -min 0 [get_ports wr*_ready]
set_output_delay {*}$core -max 470 $write_out
set_output_delay {*}$core -min 0 $write_out

# east fill port
set fill_in [get_ports {fill_arready fill_rvalid fill_rdata[*] fill_rid[*] fill_rresp[*] fill_rlast}]
set fill_out [get_ports {fill_arvalid fill_araddr[*] fill_arid[*] fill_rready}]
set_input_delay {*}$core -max 470 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 470 $fill_out
set_output_delay {*}$core -min 0 $fill_out

# north AXI4-Lite
set csr_in [get_ports {csr_awvalid csr_awaddr[*] csr_wvalid csr_wdata[*] csr_wstrb[*]
  csr_bready csr_arvalid csr_araddr[*] csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready
  csr_rvalid csr_rdata[*] csr_rresp[*]}]
set_input_delay {*}$ctrl -max 845 $csr_in
set_input_delay {*}$ctrl -min 0 $csr_in
set_output_delay {*}$ctrl -max 845 $csr_out
set_output_delay {*}$ctrl -min 0 $csr_out

# resets, half of their own clock's period
set_input_delay {*}$core -max 469 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctrl -max 938 [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl -min 0 [get_ports ctrl_rst_n]

# perf events
set perf_out [get_ports {perf_merge[*] perf_drop[*] perf_evict[*]}]
set_output_delay {*}$core -max 469 $perf_out
set_output_delay {*}$core -min 0 $perf_out

# scan ports: chains 0 to 14 are in the core domain, chain 15 in the control domain
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 469 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 469 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ctrl -max 938 [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ctrl -max 938 [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl -min 0 [get_ports {scan_out[15]}]
# scan_en changes only between modes, and each mode holds it constant. The flow,
# which leaves it free, gives it the whole period, so that repair does not chase
# paths that neither mode times.
set_input_delay {*}$core -max [expr {[info exists ::env(ROP_FLOW_SCAN_FREE)] ? 0 : 469}] [get_ports scan_en]
if {[info exists ::env(ROP_FLOW_SCAN_FREE)]} {
  # After the clock tree the scan_en buffer tree (about 0.8 ns at SS to some 10,000
  # SE pins) missed setup by up to 417 ps, worst at clock gates, which are clocked
  # ahead of their flops. Setup from scan_en counts only in shift mode at 10 ns, so
  # the flow repairs its hold alone.
  set_false_path -setup -from [get_ports scan_en]
}
