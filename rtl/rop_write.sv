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

  localparam int QUAD_PORTS = 4;

  logic core_reset_n;
  logic ctrl_reset_n;

  // west ports as arrays
  logic [QUAD_PORTS-1:0]                    quad_valid;
  logic [QUAD_PORTS-1:0]                    quad_ready;
  logic [QUAD_PORTS-1:0][QUAD_BITS-1:0]     quad_data;
  logic [QUAD_PORTS-1:0][QUAD_BE_BITS-1:0]  quad_be;
  logic [QUAD_PORTS-1:0][VA_BITS-1:0]       quad_addr;
  logic [QUAD_PORTS-1:0][SURFACE_BITS-1:0]  quad_surface;

  // west to crossbar
  logic [QUAD_PORTS-1:0]                    check_valid;
  logic [QUAD_PORTS-1:0][1:0]               check_slice;
  logic [QUAD_PORTS-1:0][QUAD_BITS-1:0]     check_data;
  logic [QUAD_PORTS-1:0][QUAD_BE_BITS-1:0]  check_be;
  logic [QUAD_PORTS-1:0][SURFACE_BITS-1:0]  check_surface;
  logic [QUAD_PORTS-1:0][REL_TILE_BITS-1:0] check_tile;
  logic [QUAD_PORTS-1:0][OFFSET_BITS-1:0]   check_offset;
  logic [QUAD_PORTS-1:0]                    check_taken;
  logic [2:0]                               range_drop_count;
  logic                                     west_open;
  logic                                     west_empty;

  // slice boundary
  logic [SLICES-1:0]                        in_valid;
  logic [SLICES-1:0][QUAD_BITS-1:0]         in_data;
  logic [SLICES-1:0][QUAD_BE_BITS-1:0]      in_be;
  logic [SLICES-1:0][SURFACE_BITS-1:0]      in_surface;
  logic [SLICES-1:0][REL_TILE_BITS-1:0]     in_tile;
  logic [SLICES-1:0][OFFSET_BITS-1:0]       in_offset;
  logic [SLICES-1:0]                        in_credit;
  logic [SLICES-1:0]                        miss_valid;
  logic [SLICES-1:0]                        miss_kind;
  logic [SLICES-1:0][SURFACE_BITS-1:0]      miss_surface;
  logic [SLICES-1:0][REL_TILE_BITS-1:0]     miss_tile;
  logic [SLICES-1:0]                        rsp_valid;
  logic [SLICES-1:0]                        rsp_error;
  logic [SLICES-1:0][63:0]                  rsp_data;
  logic [SLICES-1:0]                        blk_valid;
  logic [SLICES-1:0]                        blk_ready;
  logic [SLICES-1:0][BLOCK_ADDR_BITS-1:0]   blk_addr;
  logic [SLICES-1:0][BEAT_BITS-1:0]         blk_data;
  logic [SLICES-1:0][BEAT_BE_BITS-1:0]      blk_be;
  logic [SLICES-1:0]                        blk_last;
  logic [SLICES-1:0]                        fence_done;
  logic [SLICES-1:0]                        init_done;
  logic [SLICES-1:0]                        ev_merge;
  logic [SLICES-1:0]                        ev_unmapped;
  logic [SLICES-1:0]                        ev_fill_error;
  logic [SLICES-1:0]                        ev_evict;
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;
  logic                                     fence_req;

  // descriptors
  logic [SURFACES-1:0]                      range_valid;
  logic [SURFACES-1:0][TILE_BITS-1:0]       range_first;
  logic [SURFACES-1:0][TILE_BITS-1:0]       range_last;
  logic [SURFACES-1:0][BASE_BITS-1:0]       table_base;
  logic [SURFACES-1:0][BASE_BITS-1:0]       bitmap_base;
  logic [31:0]                              range_rdata;
  logic [31:0]                              base_rdata;

  // misses and fills
  logic [SLICES-1:0]                        fill_request;
  logic [SLICES-1:0]                        fill_kind;
  logic [SLICES-1:0][SURFACE_BITS-1:0]      request_surface;
  logic [SLICES-1:0][REL_TILE_BITS-1:0]     request_tile;
  logic [SLICES-1:0]                        fill_taken;
  logic                                     response_valid;
  logic [1:0]                               response_slice;
  logic                                     response_error;
  logic [QUAD_BITS-1:0]                     response_data;
  logic                                     fill_idle;
  logic                                     fill_error;
  logic [31:0]                              fill_error_addr;
  logic                                     fill_error_clear;
  logic                                     walk_active;
  logic                                     walk_start;
  logic                                     l2_init_done;

  // egress
  logic [1:0]                               block_sent;
  logic [1:0]                               egress_empty;

  // fence
  logic                                     crossbar_stop;
  logic                                     west_closed;
  logic                                     fence_held;
  logic                                     descriptor_blocked;
  logic                                     fence_completed;
  logic                                     fence_busy;
  logic                                     fence_queued;

  // registers
  logic                                     access_strobe;
  logic                                     access_write;
  logic [11:2]                              access_addr;
  logic [31:0]                              access_wdata;
  logic [3:0]                               access_strb;
  logic [31:0]                              access_rdata;
  logic                                     access_wait;
  logic [7:2]                               register_addr;
  logic [31:0]                              register_wdata;
  logic [3:0]                               register_strb;
  logic                                     desc_write;
  logic                                     fence_write;
  logic [SLICES-1:0]                        unmapped_event;
  logic [SLICES-1:0]                        fill_error_event;

  // resets
  rop_reset_register u_core_reset (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .reset_n(core_reset_n)
  );

  rop_reset_register u_ctrl_reset (
    .clk(ctrl_clk),
    .reset_in_n(ctrl_rst_n),
    .reset_n(ctrl_reset_n)
  );

  // west ports
  assign quad_valid = {quad3_valid, quad2_valid, quad1_valid, quad0_valid};
  assign quad_data = {quad3_data, quad2_data, quad1_data, quad0_data};
  assign quad_be = {quad3_be, quad2_be, quad1_be, quad0_be};
  assign quad_addr = {quad3_addr, quad2_addr, quad1_addr, quad0_addr};
  assign quad_surface = {quad3_surface, quad2_surface, quad1_surface, quad0_surface};
  assign {quad3_ready, quad2_ready, quad1_ready, quad0_ready} = quad_ready;

  // West ports open once every walk after reset has ended. A fence with HOLD closes
  // them from its start until RELEASE.
  assign west_open = (&init_done) & l2_init_done & !west_closed;

  rop_west #(
    .QUAD_PORTS(QUAD_PORTS)
  ) u_west (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .west_open(west_open),
    .quad_valid(quad_valid),
    .quad_ready(quad_ready),
    .quad_data(quad_data),
    .quad_be(quad_be),
    .quad_addr(quad_addr),
    .quad_surface(quad_surface),
    .range_valid(range_valid),
    .range_first(range_first),
    .range_last(range_last),
    .check_valid(check_valid),
    .check_slice(check_slice),
    .check_data(check_data),
    .check_be(check_be),
    .check_surface(check_surface),
    .check_tile(check_tile),
    .check_offset(check_offset),
    .check_taken(check_taken),
    .range_drop_count(range_drop_count),
    .empty(west_empty)
  );

  rop_range_table u_range_table (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write(desc_write),
    .surface(register_addr[7:4]),
    .field(register_addr[3:2]),
    .strb(register_strb),
    .wdata(register_wdata),
    .read_data(range_rdata),
    .range_valid(range_valid),
    .range_first(range_first),
    .range_last(range_last)
  );

  rop_crossbar #(
    .QUAD_PORTS(QUAD_PORTS)
  ) u_crossbar (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .stop(crossbar_stop),
    .check_valid(check_valid),
    .check_slice(check_slice),
    .check_data(check_data),
    .check_be(check_be),
    .check_surface(check_surface),
    .check_tile(check_tile),
    .check_offset(check_offset),
    .check_taken(check_taken),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_be(in_be),
    .in_surface(in_surface),
    .in_tile(in_tile),
    .in_offset(in_offset),
    .in_credit(in_credit)
  );

  // slices
  rop_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .in_valid(in_valid[0]),
    .in_data(in_data[0]),
    .in_be(in_be[0]),
    .in_surface(in_surface[0]),
    .in_tile(in_tile[0]),
    .in_offset(in_offset[0]),
    .in_credit(in_credit[0]),
    .miss_valid(miss_valid[0]),
    .miss_kind(miss_kind[0]),
    .miss_surface(miss_surface[0]),
    .miss_tile(miss_tile[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_error(rsp_error[0]),
    .rsp_data(rsp_data[0]),
    .blk_valid(blk_valid[0]),
    .blk_ready(blk_ready[0]),
    .blk_addr(blk_addr[0]),
    .blk_data(blk_data[0]),
    .blk_be(blk_be[0]),
    .blk_last(blk_last[0]),
    .fence_req(fence_req),
    .fence_done(fence_done[0]),
    .init_done(init_done[0]),
    .ev_merge(ev_merge[0]),
    .ev_unmapped(ev_unmapped[0]),
    .ev_fill_error(ev_fill_error[0]),
    .ev_evict(ev_evict[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(slice_scan_out[0])
  );

  rop_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .in_valid(in_valid[1]),
    .in_data(in_data[1]),
    .in_be(in_be[1]),
    .in_surface(in_surface[1]),
    .in_tile(in_tile[1]),
    .in_offset(in_offset[1]),
    .in_credit(in_credit[1]),
    .miss_valid(miss_valid[1]),
    .miss_kind(miss_kind[1]),
    .miss_surface(miss_surface[1]),
    .miss_tile(miss_tile[1]),
    .rsp_valid(rsp_valid[1]),
    .rsp_error(rsp_error[1]),
    .rsp_data(rsp_data[1]),
    .blk_valid(blk_valid[1]),
    .blk_ready(blk_ready[1]),
    .blk_addr(blk_addr[1]),
    .blk_data(blk_data[1]),
    .blk_be(blk_be[1]),
    .blk_last(blk_last[1]),
    .fence_req(fence_req),
    .fence_done(fence_done[1]),
    .init_done(init_done[1]),
    .ev_merge(ev_merge[1]),
    .ev_unmapped(ev_unmapped[1]),
    .ev_fill_error(ev_fill_error[1]),
    .ev_evict(ev_evict[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(slice_scan_out[1])
  );

  rop_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .in_valid(in_valid[2]),
    .in_data(in_data[2]),
    .in_be(in_be[2]),
    .in_surface(in_surface[2]),
    .in_tile(in_tile[2]),
    .in_offset(in_offset[2]),
    .in_credit(in_credit[2]),
    .miss_valid(miss_valid[2]),
    .miss_kind(miss_kind[2]),
    .miss_surface(miss_surface[2]),
    .miss_tile(miss_tile[2]),
    .rsp_valid(rsp_valid[2]),
    .rsp_error(rsp_error[2]),
    .rsp_data(rsp_data[2]),
    .blk_valid(blk_valid[2]),
    .blk_ready(blk_ready[2]),
    .blk_addr(blk_addr[2]),
    .blk_data(blk_data[2]),
    .blk_be(blk_be[2]),
    .blk_last(blk_last[2]),
    .fence_req(fence_req),
    .fence_done(fence_done[2]),
    .init_done(init_done[2]),
    .ev_merge(ev_merge[2]),
    .ev_unmapped(ev_unmapped[2]),
    .ev_fill_error(ev_fill_error[2]),
    .ev_evict(ev_evict[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(slice_scan_out[2])
  );

  rop_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .in_valid(in_valid[3]),
    .in_data(in_data[3]),
    .in_be(in_be[3]),
    .in_surface(in_surface[3]),
    .in_tile(in_tile[3]),
    .in_offset(in_offset[3]),
    .in_credit(in_credit[3]),
    .miss_valid(miss_valid[3]),
    .miss_kind(miss_kind[3]),
    .miss_surface(miss_surface[3]),
    .miss_tile(miss_tile[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_error(rsp_error[3]),
    .rsp_data(rsp_data[3]),
    .blk_valid(blk_valid[3]),
    .blk_ready(blk_ready[3]),
    .blk_addr(blk_addr[3]),
    .blk_data(blk_data[3]),
    .blk_be(blk_be[3]),
    .blk_last(blk_last[3]),
    .fence_req(fence_req),
    .fence_done(fence_done[3]),
    .init_done(init_done[3]),
    .ev_merge(ev_merge[3]),
    .ev_unmapped(ev_unmapped[3]),
    .ev_fill_error(ev_fill_error[3]),
    .ev_evict(ev_evict[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(slice_scan_out[3])
  );

  // miss ports and the L2
  rop_l2 u_l2 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_kind(miss_kind),
    .miss_surface(miss_surface),
    .miss_tile(miss_tile),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data),
    .fence_active(fence_req),
    .walk_start(walk_start),
    .walk_active(walk_active),
    .init_done(l2_init_done),
    .fill_request(fill_request),
    .fill_kind(fill_kind),
    .request_surface(request_surface),
    .request_tile(request_tile),
    .fill_taken(fill_taken),
    .response_valid(response_valid),
    .response_slice(response_slice),
    .response_error(response_error),
    .response_data(response_data)
  );

  rop_fill u_fill (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .fill_request(fill_request),
    .fill_kind(fill_kind),
    .request_surface(request_surface),
    .request_tile(request_tile),
    .fill_taken(fill_taken),
    .table_base(table_base),
    .bitmap_base(bitmap_base),
    .fill_arvalid(fill_arvalid),
    .fill_arready(fill_arready),
    .fill_araddr(fill_araddr),
    .fill_arid(fill_arid),
    .fill_rvalid(fill_rvalid),
    .fill_rready(fill_rready),
    .fill_rdata(fill_rdata),
    .fill_rid(fill_rid),
    .fill_rresp(fill_rresp),
    .fill_rlast(fill_rlast),
    .response_valid(response_valid),
    .response_slice(response_slice),
    .response_error(response_error),
    .response_data(response_data),
    .error_clear(fill_error_clear),
    .error_flag(fill_error),
    .error_address(fill_error_addr),
    .idle(fill_idle)
  );

  rop_base_table u_base_table (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .write(desc_write),
    .surface(register_addr[7:4]),
    .field(register_addr[3:2]),
    .strb(register_strb[2:0]),
    .wdata(register_wdata[BASE_BITS-1:0]),
    .read_data(base_rdata),
    .table_base(table_base),
    .bitmap_base(bitmap_base)
  );

  // east write ports, slices 0 and 2 on wr0, slices 1 and 3 on wr1
  rop_egress u_egress0 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .blk_valid({blk_valid[2], blk_valid[0]}),
    .blk_ready({blk_ready[2], blk_ready[0]}),
    .blk_addr({blk_addr[2], blk_addr[0]}),
    .blk_data({blk_data[2], blk_data[0]}),
    .blk_be({blk_be[2], blk_be[0]}),
    .blk_last({blk_last[2], blk_last[0]}),
    .wr_valid(wr0_valid),
    .wr_ready(wr0_ready),
    .wr_addr(wr0_addr),
    .wr_data(wr0_data),
    .wr_be(wr0_be),
    .wr_last(wr0_last),
    .block_sent(block_sent[0]),
    .empty(egress_empty[0])
  );

  rop_egress u_egress1 (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .blk_valid({blk_valid[3], blk_valid[1]}),
    .blk_ready({blk_ready[3], blk_ready[1]}),
    .blk_addr({blk_addr[3], blk_addr[1]}),
    .blk_data({blk_data[3], blk_data[1]}),
    .blk_be({blk_be[3], blk_be[1]}),
    .blk_last({blk_last[3], blk_last[1]}),
    .wr_valid(wr1_valid),
    .wr_ready(wr1_ready),
    .wr_addr(wr1_addr),
    .wr_data(wr1_data),
    .wr_be(wr1_be),
    .wr_last(wr1_last),
    .block_sent(block_sent[1]),
    .empty(egress_empty[1])
  );

  // remap fence
  rop_drain u_drain (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .fence_write(fence_write),
    .fence_start(register_wdata[0]),
    .fence_hold(register_wdata[1]),
    .fence_release(register_wdata[2]),
    .west_empty(west_empty),
    .slice_in_valid(in_valid),
    .slice_merge(ev_merge),
    .slice_unmapped(ev_unmapped),
    .slice_fill_error(ev_fill_error),
    .fence_done(fence_done),
    .egress_empty(&egress_empty),
    .fill_idle(fill_idle),
    .walk_active(walk_active),
    .fence_req(fence_req),
    .crossbar_stop(crossbar_stop),
    .walk_start(walk_start),
    .west_closed(west_closed),
    .descriptor_blocked(descriptor_blocked),
    .fence_completed(fence_completed),
    .fence_busy(fence_busy),
    .fence_held(fence_held),
    .fence_queued(fence_queued)
  );

  // registers
  rop_csr_slave u_csr_slave (
    .ctrl_clk(ctrl_clk),
    .reset_n(ctrl_reset_n),
    .core_active(core_reset_n),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .access_strobe(access_strobe),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_strb(access_strb),
    .access_rdata(access_rdata),
    .access_wait(access_wait)
  );

  rop_regfile u_regfile (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .access_strobe(access_strobe),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_strb(access_strb),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .access_wait(access_wait),
    .register_addr(register_addr),
    .register_wdata(register_wdata),
    .register_strb(register_strb),
    .desc_write(desc_write),
    .descriptor_blocked(descriptor_blocked),
    .range_rdata(range_rdata),
    .base_rdata(base_rdata),
    .fence_write(fence_write),
    .fence_busy(fence_busy),
    .fence_held(fence_held),
    .fence_queued(fence_queued),
    .fence_completed(fence_completed),
    .fill_error_clear(fill_error_clear),
    .fill_error(fill_error),
    .fill_error_addr(fill_error_addr),
    .init_busy(core_reset_n & !((&init_done) & l2_init_done)),
    .range_drop_count(range_drop_count),
    .unmapped_event(unmapped_event),
    .fill_error_event(fill_error_event),
    .block_sent(block_sent)
  );

  // perf events
  rop_perf u_perf (
    .core_clk(core_clk),
    .reset_n(core_reset_n),
    .ev_merge(ev_merge),
    .ev_unmapped(ev_unmapped),
    .ev_fill_error(ev_fill_error),
    .ev_evict(ev_evict),
    .perf_merge(perf_merge),
    .perf_drop(perf_drop),
    .perf_evict(perf_evict),
    .unmapped_event(unmapped_event),
    .fill_error_event(fill_error_event)
  );

  // Scan chains are stitched in layout. Only the slices' chains pass through here.
  assign scan_out = {8'b0, slice_scan_out};

endmodule
