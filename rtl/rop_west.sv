// West input stage of the four quad ports. Each port has an input register with a
// one-quad skid behind its registered ready, so a port takes a quad every cycle while
// the quads move on. The surface check takes two cycles: the input register selects the
// surface's descriptor fields into a stage register beside the quad, and the stage
// register feeds the range compare, relative tile and slice hash into the check
// register. Quads out of range or without byte enables are dropped on the way in.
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

  output logic [2:0]                                  range_drop_count,
  output logic                                        empty
);

  // address bits 3:0 are not stored
  localparam int ADDR_KEPT = VA_BITS - 4;
  localparam int WORD_BITS = SURFACE_BITS + ADDR_KEPT + QUAD_BE_BITS + QUAD_BITS;
  localparam int KEY_BITS = SURFACE_BITS + REL_TILE_BITS;

  logic [QUAD_PORTS-1:0] range_drop;
  logic [QUAD_PORTS-1:0] port_empty;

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
    logic                      stage_load;
    logic                      stage_move;
    logic                      head_move;
    logic                      head_load;
    logic                      skid_load;
    logic                      head_clk;
    logic                      skid_clk;
    logic                      stage_clk;
    logic                      check_clk;

    logic [SURFACE_BITS-1:0]   head_surface;
    logic                      stage_valid;
    logic [WORD_BITS-1:0]      stage_word;
    logic                      stage_enabled;
    logic [TILE_BITS-1:0]      stage_first;
    logic [TILE_BITS-1:0]      stage_last;
    logic [TILE_BITS:0]        stage_limit;
    logic                      stage_drop;
    logic                      drop_pulse;
    logic [QUAD_BITS-1:0]      stage_data;
    logic [QUAD_BE_BITS-1:0]   stage_be;
    logic [ADDR_KEPT-1:0]      stage_addr;
    logic [SURFACE_BITS-1:0]   stage_surface;
    logic [TILE_BITS-1:0]      stage_tile;
    logic [REL_TILE_BITS-1:0]  relative;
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
    assign stage_move = stage_valid & check_load;
    assign stage_load = !stage_valid | check_load;
    assign head_move = head_valid & stage_load;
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
    assign port_empty[p] = !ready & !head_valid & !skid_valid & !stage_valid & !held_valid;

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

    // descriptor select, cycle 0
    assign head_surface = head_word[WORD_BITS-1 -: SURFACE_BITS];

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        stage_valid <= 1'b0;
      end else if (stage_load) begin
        stage_valid <= head_valid;
      end
    end

    rop_clock_gate u_stage_gate (
      .clk(core_clk),
      .enable(head_move),
      .scan_en(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_word <= head_word;
      stage_enabled <= range_valid[head_surface];
      stage_first <= range_first[head_surface];
      stage_last <= range_last[head_surface];
      stage_limit <= {1'b0, range_first[head_surface]} + (TILE_BITS+1)'(1 << REL_TILE_BITS);
    end

    // Range check, relative tile and slice hash, cycle 1. The three compares run side by
    // side: the relative tile is below 2^18 exactly when the tile is below first + 2^18.
    assign {stage_surface, stage_addr, stage_be, stage_data} = stage_word;
    assign stage_tile = stage_addr[ADDR_KEPT-1:12];
    assign relative = stage_tile[REL_TILE_BITS-1:0] - stage_first[REL_TILE_BITS-1:0];
    assign in_range = stage_enabled
                    & (stage_tile >= stage_first)
                    & (stage_tile <= stage_last)
                    & ({1'b0, stage_tile} < stage_limit);
    assign has_bytes = |stage_be;
    assign keep = in_range & has_bytes;
    assign stage_drop = stage_move & has_bytes & !in_range;

    assign key = {stage_surface, relative};
    assign slice[0] = ^(key & {(KEY_BITS/2){2'b01}});
    assign slice[1] = ^(key & {(KEY_BITS/2){2'b10}});

    // check register
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        held_valid <= 1'b0;
        drop_pulse <= 1'b0;
      end else begin
        if (check_load) begin
          held_valid <= stage_valid & keep;
        end
        drop_pulse <= stage_drop;
      end
    end

    assign range_drop[p] = drop_pulse;

    // The check register loads on every move, kept or not, so the compare stays off
    // the gate enable. held_valid alone decides whether the quad goes on.
    rop_clock_gate u_check_gate (
      .clk(core_clk),
      .enable(stage_move),
      .scan_en(scan_en),
      .gated_clk(check_clk)
    );

    always_ff @(posedge check_clk) begin
      held_slice <= slice;
      held_data <= stage_data;
      held_be <= stage_be;
      held_surface <= stage_surface;
      held_tile <= relative;
      held_offset <= stage_addr[OFFSET_BITS-1:0];
    end

    assign check_valid[p] = held_valid;
    assign check_slice[p] = held_slice;
    assign check_data[p] = held_data;
    assign check_be[p] = held_be;
    assign check_surface[p] = held_surface;
    assign check_tile[p] = held_tile;
    assign check_offset[p] = held_offset;
  end

  // A port with ready low and nothing inside can take no quad at the next edge.
  assign empty = &port_empty;

  // range drops, counted a cycle after their registered pulses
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
