// Four-state reset check: no control output of rop_write is unknown once reset has acted
`timescale 1ns/1ps

module rop_write_xreset_tb;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  always #0.469 core_clk = ~core_clk;

  always @(posedge core_clk) ctrl_clk <= ~ctrl_clk;

  // inputs idle, data inputs left unknown on purpose
  logic [3:0] quad_valid = '0;
  logic [3:0] quad_ready;
  logic [1:0] wr_valid;
  logic fill_arvalid;
  logic fill_rready;
  logic csr_awready;
  logic csr_wready;
  logic csr_bvalid;
  logic csr_arready;
  logic csr_rvalid;
  logic [3:0] perf_merge;
  logic [3:0] perf_drop;
  logic [3:0] perf_evict;
  logic [15:0] scan_out;

  rop_write dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .quad0_valid(quad_valid[0]), .quad0_ready(quad_ready[0]), .quad0_data('x), .quad0_be('x), .quad0_addr('x), .quad0_surface('x),
    .quad1_valid(quad_valid[1]), .quad1_ready(quad_ready[1]), .quad1_data('x), .quad1_be('x), .quad1_addr('x), .quad1_surface('x),
    .quad2_valid(quad_valid[2]), .quad2_ready(quad_ready[2]), .quad2_data('x), .quad2_be('x), .quad2_addr('x), .quad2_surface('x),
    .quad3_valid(quad_valid[3]), .quad3_ready(quad_ready[3]), .quad3_data('x), .quad3_be('x), .quad3_addr('x), .quad3_surface('x),
    .wr0_valid(wr_valid[0]), .wr0_ready(1'b1), .wr0_addr(), .wr0_data(), .wr0_be(), .wr0_last(),
    .wr1_valid(wr_valid[1]), .wr1_ready(1'b1), .wr1_addr(), .wr1_data(), .wr1_be(), .wr1_last(),
    .fill_arvalid(fill_arvalid), .fill_arready(1'b1), .fill_araddr(), .fill_arid(),
    .fill_rvalid(1'b0), .fill_rready(fill_rready), .fill_rdata('x), .fill_rid('x), .fill_rresp('x), .fill_rlast('x),
    .csr_awvalid(1'b0), .csr_awready(csr_awready), .csr_awaddr('x),
    .csr_wvalid(1'b0), .csr_wready(csr_wready), .csr_wdata('x), .csr_wstrb('x),
    .csr_bvalid(csr_bvalid), .csr_bready(1'b1), .csr_bresp(),
    .csr_arvalid(1'b0), .csr_arready(csr_arready), .csr_araddr('x),
    .csr_rvalid(csr_rvalid), .csr_rready(1'b1), .csr_rdata(), .csr_rresp(),
    .perf_merge(perf_merge), .perf_drop(perf_drop), .perf_evict(perf_evict),
    .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  wire [40:0] controls = {quad_ready, wr_valid, fill_arvalid, fill_rready,
                          csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid,
                          perf_merge, perf_drop, perf_evict, scan_out};

  integer unknown_cycles = 0;
  logic checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking && $isunknown(controls)) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 5) $display("unknown control output at %0t: %b", $time, controls);
    end
  end

  initial begin
    // Reset is held for ten core cycles and checked after the fourth core edge,
    // which is past the second ctrl_clk edge as well.
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (6) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    if (quad_ready !== 4'hf) begin
      $display("west ports not ready 400 cycles after reset: %b", quad_ready);
      unknown_cycles = unknown_cycles + 1;
    end
    if (unknown_cycles == 0) $display("XRESET PASS");
    else $display("XRESET FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule
