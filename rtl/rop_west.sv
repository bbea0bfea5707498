// West input stage of the four quad ports. Each port has an input register with a
// one-quad skid behind its registered ready, so a port takes a quad every cycle while
// the quads move on. The next register holds the quad after the surface range check,
// with its relative tile and slice number. Quads out of range or without byte enables
// are dropped on the way in, and out-of-range drops are counted.
module rop_west
  import rop_pkg::*;
#(
  parameter int QUAD_PORTS = 4
)
(
  input  logic                                        core_clk,
  input  logic                                        reset_n,
  input  logic                                        scan_en,
  input  logic                                        west_open,

  // quad ports
  input  logic [QUAD_PORTS-1:0]                       quad_valid,
  output logic [QUAD_PORTS-1:0]                       quad_ready,
  input  logic [QUAD_PORTS-1:0][QUAD_BITS-1:0]        quad_data,
  input  logic [QUAD_PORTS-1:0][QUAD_BE_BITS-1:0]     quad_be,
  input  logic [QUAD_PORTS-1:0][VA_BITS-1:0]          quad_addr,
  input  logic [QUAD_PORTS-1:0][SURFACE_BITS-1:0]     quad_surface,

  // descriptor range fields
  input  logic [SURFACES-1:0]                         range_valid,
  input  logic [SURFACES-1:0][TILE_BITS-1:0]          range_first,
  input  logic [SURFACES-1:0][TILE_BITS-1:0]          range_last,

  // checked quads to the crossbar
  output logic [QUAD_PORTS-1:0]                       check_valid,
  output logic [QUAD_PORTS-1:0][1:0]                  check_slice,
  output logic [QUAD_PORTS-1:0][QUAD_BITS-1:0]        check_data,
  output logic [QUAD_PORTS-1:0][QUAD_BE_BITS-1:0]     check_be,
  output logic [QUAD_PORTS-1:0][SURFACE_BITS-1:0]     check_surface,
  output logic [QUAD_PORTS-1:0][REL_TILE_BITS-1:0]    check_tile,
  output logic [QUAD_PORTS-1:0][OFFSET_BITS-1:0]      check_offset,
  input  logic [QUAD_PORTS-1:0]                       check_taken,

  output logic [2:0]                                  range_drop_count
);

  // address bits 3:0 are not stored
  localparam int ADDR_KEPT = VA_BITS - 4;
  localparam int WORD_BITS = SURFACE_BITS + ADDR_KEPT + QUAD_BE_BITS + QUAD_BITS;
  localparam int KEY_BITS = SURFACE_BITS + REL_TILE_BITS;

  logic [QUAD_PORTS-1:0] range_drop;

  for (genvar p = 0; p < QUAD_PORTS; p++) begin : g_port
    logic                      ready;
    logic                      head_valid;
    logic                      skid_valid;
    logic                      skid_valid_next;
    logic [WORD_BITS-1:0]      port_word;
    logic [WORD_BITS-1:0]      head_word;
    logic [WORD_BITS-1:0]      skid_word;
    logic                      take;
    logic                      check_load;
    logic                      head_move;
    logic                      head_load;
    logic                      skid_load;
    logic                      head_clk;
    logic                      skid_clk;
    logic                      check_clk;

    logic [QUAD_BITS-1:0]      head_data;
    logic [QUAD_BE_BITS-1:0]   head_be;
    logic [ADDR_KEPT-1:0]      head_addr;
    logic [SURFACE_BITS-1:0]   head_surface;
    logic [TILE_BITS-1:0]      head_tile;
    logic [TILE_BITS:0]        difference;
    logic [TILE_BITS-1:0]      relative;
    logic [KEY_BITS-1:0]       key;
    logic                      in_range;
    logic                      has_bytes;
    logic                      keep;
    logic [1:0]                slice;
    logic                      held_valid;
    logic [1:0]                held_slice;
    logic [QUAD_BITS-1:0]      held_data;
    logic [QUAD_BE_BITS-1:0]   held_be;
    logic [SURFACE_BITS-1:0]   held_surface;
    logic [REL_TILE_BITS-1:0]  held_tile;
    logic [OFFSET_BITS-1:0]    held_offset;

    // input register and skid
    assign port_word = {quad_surface[p], quad_addr[p][VA_BITS-1:4], quad_be[p], quad_data[p]};
    assign take = quad_valid[p] & ready;
    assign check_load = !check_valid[p] | check_taken[p];
    assign head_move = head_valid & check_load;
    assign head_load = (!head_valid | head_move) & (skid_valid | take);
    assign skid_load = take & head_valid & !head_move;
    assign skid_valid_next = skid_valid ? !head_move : skid_load;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        ready <= 1'b0;
        head_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else begin
        ready <= !skid_valid_next & west_open;
        head_valid <= head_load | (head_valid & !head_move);
        skid_valid <= skid_valid_next;
      end
    end

    assign quad_ready[p] = ready;

    rop_clock_gate u_head_gate (
      .clk(core_clk),
      .enable(head_load),
      .scan_en(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word <= skid_valid ? skid_word : port_word;
    end

    rop_clock_gate u_skid_gate (
      .clk(core_clk),
      .enable(skid_load),
      .scan_en(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_word <= port_word;
    end

    // surface range check
    assign {head_surface, head_addr, head_be, head_data} = head_word;
    assign head_tile = head_addr[ADDR_KEPT-1:12];
    assign difference = {1'b0, head_tile} - {1'b0, range_first[head_surface]};
    assign relative = difference[TILE_BITS-1:0];
    assign in_range = range_valid[head_surface]
                    & !difference[TILE_BITS]
                    & (head_tile <= range_last[head_surface])
                    & (relative[TILE_BITS-1:REL_TILE_BITS] == '0);
    assign has_bytes = |head_be;
    assign keep = in_range & has_bytes;
    assign range_drop[p] = head_move & has_bytes & !in_range;

    // slice hash, even key bits to bit 0 and odd bits to bit 1
    assign key = {head_surface, relative[REL_TILE_BITS-1:0]};
    assign slice[0] = ^(key & {(KEY_BITS/2){2'b01}});
    assign slice[1] = ^(key & {(KEY_BITS/2){2'b10}});

    // check register
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        held_valid <= 1'b0;
      end else if (check_load) begin
        held_valid <= head_valid & keep;
      end
    end

    rop_clock_gate u_check_gate (
      .clk(core_clk),
      .enable(head_move & keep),
      .scan_en(scan_en),
      .gated_clk(check_clk)
    );

    always_ff @(posedge check_clk) begin
      held_slice <= slice;
      held_data <= head_data;
      held_be <= head_be;
      held_surface <= head_surface;
      held_tile <= relative[REL_TILE_BITS-1:0];
      held_offset <= head_addr[OFFSET_BITS-1:0];
    end

    assign check_valid[p] = held_valid;
    assign check_slice[p] = held_slice;
    assign check_data[p] = held_data;
    assign check_be[p] = held_be;
    assign check_surface[p] = held_surface;
    assign check_tile[p] = held_tile;
    assign check_offset[p] = held_offset;
  end

  // range drops this cycle
  logic [2:0] drop_total;

  always_comb begin
    drop_total = '0;
    for (int p = 0; p < QUAD_PORTS; p++) begin
      drop_total = drop_total + 3'(range_drop[p]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      range_drop_count <= '0;
    end else begin
      range_drop_count <= drop_total;
    end
  end

endmodule
