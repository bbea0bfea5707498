// One slice: input queue, tile translation and residency lookup, the write-combine
// buffer and its eviction. Placed four times in rop_write.
module rop_slice
  import rop_pkg::*;
#(
  parameter int COMBINE_ENTRIES = 48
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

  localparam int ENTRY_BITS = $clog2(COMBINE_ENTRIES);
  localparam int BANK_BITS = ENTRY_BITS - 1;
  localparam int COUNT_BITS = ENTRY_BITS + 1;

  logic                             reset_n;

  // queue to lookup
  logic                             head_valid;
  logic [QUAD_BITS-1:0]             head_data;
  logic [QUAD_BE_BITS-1:0]          head_be;
  logic [SURFACE_BITS-1:0]          head_surface;
  logic [REL_TILE_BITS-1:0]         head_tile;
  logic [OFFSET_BITS-1:0]           head_offset;
  logic                             pop;

  // lookup to combine
  logic                             quad_valid;
  logic [QUAD_BITS-1:0]             quad_data;
  logic [QUAD_BE_BITS-1:0]          quad_be;
  logic [PFN_BITS-1:0]              quad_pfn;
  logic [OFFSET_BITS-1:0]           quad_offset;
  logic                             stage4_valid;
  logic                             stage4_parked;
  logic                             stage5_valid;
  logic                             stage6_valid;
  logic                             stage7_valid;
  logic [COUNT_BITS-1:0]            free_total;
  logic                             room_ok;
  logic                             all_free;

  // combine macros
  logic                             write_valid;
  logic                             write_bank;
  logic [6:0]                       write_addr;
  logic [1:0]                       write_half;
  logic [QUAD_BITS-1:0]             write_data;
  logic [1:0]                       read_valid;
  logic [1:0][6:0]                  read_addr;
  logic [1:0][QUAD_BITS-1:0]        read_data;

  // combine to eviction
  logic [1:0]                       close_valid;
  logic [1:0][ENTRY_BITS-1:0]       close_entry;
  logic [1:0]                       free_valid;
  logic [1:0][BANK_BITS-1:0]        free_index;
  logic [1:0][BLOCK_ADDR_BITS-1:0]  meta_addr;
  logic [1:0][15:0]                 meta_mask;
  logic [1:0]                       meta_through;
  logic [1:0][1:0]                  meta_row;
  logic                             evict_empty;

  // walk and fence
  logic                             walk_active;
  logic [7:0]                       walk_index;
  logic                             fence_close;
  logic                             pipeline_empty;

  // reset, registered once more at the slice edge
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // input queue
  rop_queue_input u_queue (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_be(in_be),
    .in_surface(in_surface),
    .in_tile(in_tile),
    .in_offset(in_offset),
    .in_credit(in_credit),
    .discard(!init_done),
    .pop(pop),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_be(head_be),
    .head_surface(head_surface),
    .head_tile(head_tile),
    .head_offset(head_offset)
  );

  // Each quad issued to the lookup may allocate one entry in cycle 6, so the quads
  // already in cycles 4 to 6 must leave at least one free entry for it.
  assign room_ok = free_total > COUNT_BITS'(stage4_valid) + COUNT_BITS'(stage5_valid)
                                + COUNT_BITS'(stage6_valid);

  // lookup
  rop_lookup u_lookup (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_be(head_be),
    .head_surface(head_surface),
    .head_tile(head_tile),
    .head_offset(head_offset),
    .pop(pop),
    .fence_req(fence_req),
    .init_done(init_done),
    .room_ok(room_ok),
    .walk_active(walk_active),
    .walk_index(walk_index),
    .miss_valid(miss_valid),
    .miss_kind(miss_kind),
    .miss_surface(miss_surface),
    .miss_tile(miss_tile),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_be(quad_be),
    .quad_pfn(quad_pfn),
    .quad_offset(quad_offset),
    .stage4_valid(stage4_valid),
    .stage4_parked(stage4_parked),
    .stage5_valid(stage5_valid),
    .ev_unmapped(ev_unmapped),
    .ev_fill_error(ev_fill_error)
  );

  // write-combine buffer
  rop_combine #(
    .COMBINE_ENTRIES(COMBINE_ENTRIES)
  ) u_combine (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_be(quad_be),
    .quad_pfn(quad_pfn),
    .quad_offset(quad_offset),
    .fence_close(fence_close),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_half(write_half),
    .write_data(write_data),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .free_valid(free_valid),
    .free_index(free_index),
    .meta_index(free_index),
    .meta_addr(meta_addr),
    .meta_mask(meta_mask),
    .meta_through(meta_through),
    .meta_row(meta_row),
    .free_total(free_total),
    .stage6_valid(stage6_valid),
    .stage7_valid(stage7_valid),
    .all_free(all_free),
    .ev_merge(ev_merge)
  );

  rop_combine_data u_data (
    .clk(core_clk),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_addr(write_addr),
    .write_half(write_half),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  // eviction
  rop_evict #(
    .COMBINE_ENTRIES(COMBINE_ENTRIES)
  ) u_evict (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_data(read_data),
    .free_valid(free_valid),
    .free_index(free_index),
    .meta_addr(meta_addr),
    .meta_mask(meta_mask),
    .meta_through(meta_through),
    .meta_row(meta_row),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_addr(blk_addr),
    .blk_data(blk_data),
    .blk_be(blk_be),
    .blk_last(blk_last),
    .ev_evict(ev_evict),
    .empty(evict_empty)
  );

  // A quad parked in cycle 4 counts as queued, so the fence does not wait for its fill.
  assign pipeline_empty = !(stage4_valid && !stage4_parked) && !stage5_valid && !stage6_valid
                          && !stage7_valid;

  rop_slice_fence u_fence (
    .clk(core_clk),
    .reset_n(reset_n),
    .fence_req(fence_req),
    .pipeline_empty(pipeline_empty),
    .buffer_empty(all_free && evict_empty),
    .walk_active(walk_active),
    .walk_index(walk_index),
    .fence_close(fence_close),
    .init_done(init_done),
    .fence_done(fence_done)
  );

  // Scan chains are stitched in layout.
  assign scan_out = '0;

endmodule
