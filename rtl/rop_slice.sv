// One slice: input queue, tile translation and residency lookup, the write-combine
// buffer and its eviction. Placed four times in rop_write.
module rop_slice
  import rop_pkg::*;
#(
  parameter int COMBINE_ENTRIES = 64
)
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  // quads from the crossbar, one credit returned for each quad that enters the lookup
  input  logic                         in_valid,
  input  logic [QUAD_BITS-1:0]         in_data,
  input  logic [QUAD_BE_BITS-1:0]      in_be,
  input  logic [SURFACE_BITS-1:0]      in_surface,
  input  logic [REL_TILE_BITS-1:0]     in_tile,
  input  logic [OFFSET_BITS-1:0]       in_offset,
  output logic                         in_credit,

  // miss request, held until its response
  output logic                         miss_valid,
  output logic                         miss_kind,
  output logic [SURFACE_BITS-1:0]      miss_surface,
  output logic [REL_TILE_BITS-1:0]     miss_tile,
  input  logic                         rsp_valid,
  input  logic                         rsp_error,
  input  logic [63:0]                  rsp_data,

  // blocks to the egress, two beats each
  output logic                         blk_valid,
  input  logic                         blk_ready,
  output logic [BLOCK_ADDR_BITS-1:0]   blk_addr,
  output logic [BEAT_BITS-1:0]         blk_data,
  output logic [BEAT_BE_BITS-1:0]      blk_be,
  output logic                         blk_last,

  // fence and status
  input  logic                         fence_req,
  output logic                         fence_done,
  output logic                         init_done,

  // events, one cycle each
  output logic                         ev_merge,
  output logic                         ev_unmapped,
  output logic                         ev_fill_error,
  output logic                         ev_evict,

  // scan
  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

endmodule
