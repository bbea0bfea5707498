// Sparse render-target write unit: four slices, the crossbar that feeds them, the
// second-level translation cache with its fill port, the egress and the registers.
module rop_write
  import rop_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       ctrl_clk,
  input  logic                       core_rst_n,
  input  logic                       ctrl_rst_n,

  // west quad ports
  input  logic                       quad0_valid,
  output logic                       quad0_ready,
  input  logic [QUAD_BITS-1:0]       quad0_data,
  input  logic [QUAD_BE_BITS-1:0]    quad0_be,
  input  logic [VA_BITS-1:0]         quad0_addr,
  input  logic [SURFACE_BITS-1:0]    quad0_surface,
  input  logic                       quad1_valid,
  output logic                       quad1_ready,
  input  logic [QUAD_BITS-1:0]       quad1_data,
  input  logic [QUAD_BE_BITS-1:0]    quad1_be,
  input  logic [VA_BITS-1:0]         quad1_addr,
  input  logic [SURFACE_BITS-1:0]    quad1_surface,
  input  logic                       quad2_valid,
  output logic                       quad2_ready,
  input  logic [QUAD_BITS-1:0]       quad2_data,
  input  logic [QUAD_BE_BITS-1:0]    quad2_be,
  input  logic [VA_BITS-1:0]         quad2_addr,
  input  logic [SURFACE_BITS-1:0]    quad2_surface,
  input  logic                       quad3_valid,
  output logic                       quad3_ready,
  input  logic [QUAD_BITS-1:0]       quad3_data,
  input  logic [QUAD_BE_BITS-1:0]    quad3_be,
  input  logic [VA_BITS-1:0]         quad3_addr,
  input  logic [SURFACE_BITS-1:0]    quad3_surface,

  // east block write ports
  output logic                       wr0_valid,
  input  logic                       wr0_ready,
  output logic [BLOCK_ADDR_BITS-1:0] wr0_addr,
  output logic [BEAT_BITS-1:0]       wr0_data,
  output logic [BEAT_BE_BITS-1:0]    wr0_be,
  output logic                       wr0_last,
  output logic                       wr1_valid,
  input  logic                       wr1_ready,
  output logic [BLOCK_ADDR_BITS-1:0] wr1_addr,
  output logic [BEAT_BITS-1:0]       wr1_data,
  output logic [BEAT_BE_BITS-1:0]    wr1_be,
  output logic                       wr1_last,

  // east fill port, AXI4 read
  output logic                       fill_arvalid,
  input  logic                       fill_arready,
  output logic [PA_BITS-1:0]         fill_araddr,
  output logic [3:0]                 fill_arid,
  input  logic                       fill_rvalid,
  output logic                       fill_rready,
  input  logic [QUAD_BITS-1:0]       fill_rdata,
  input  logic [3:0]                 fill_rid,
  input  logic [1:0]                 fill_rresp,
  input  logic                       fill_rlast,

  // north AXI4-Lite, on ctrl_clk
  input  logic                       csr_awvalid,
  output logic                       csr_awready,
  input  logic [11:0]                csr_awaddr,
  input  logic                       csr_wvalid,
  output logic                       csr_wready,
  input  logic [31:0]                csr_wdata,
  input  logic [3:0]                 csr_wstrb,
  output logic                       csr_bvalid,
  input  logic                       csr_bready,
  output logic [1:0]                 csr_bresp,
  input  logic                       csr_arvalid,
  output logic                       csr_arready,
  input  logic [11:0]                csr_araddr,
  output logic                       csr_rvalid,
  input  logic                       csr_rready,
  output logic [31:0]                csr_rdata,
  output logic [1:0]                 csr_rresp,

  // perf events, one bit a slice
  output logic [SLICES-1:0]          perf_merge,
  output logic [SLICES-1:0]          perf_drop,
  output logic [SLICES-1:0]          perf_evict,

  // scan
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

endmodule
