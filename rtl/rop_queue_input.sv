// Slice input register and the seven-entry quad queue behind it
module rop_queue_input
  import rop_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,

  // from the crossbar
  input  logic                      in_valid,
  input  logic [QUAD_BITS-1:0]      in_data,
  input  logic [QUAD_BE_BITS-1:0]   in_be,
  input  logic [SURFACE_BITS-1:0]   in_surface,
  input  logic [REL_TILE_BITS-1:0]  in_tile,
  input  logic [OFFSET_BITS-1:0]    in_offset,
  output logic                      in_credit,

  // to the lookup
  input  logic                      discard,
  input  logic                      pop,
  output logic                      head_valid,
  output logic [QUAD_BITS-1:0]      head_data,
  output logic [QUAD_BE_BITS-1:0]   head_be,
  output logic [SURFACE_BITS-1:0]   head_surface,
  output logic [REL_TILE_BITS-1:0]  head_tile,
  output logic [OFFSET_BITS-1:0]    head_offset
);

  localparam int DEPTH = SLICE_CREDITS - 1;
  localparam int QUAD_ENTRY_BITS = QUAD_BITS + QUAD_BE_BITS + SURFACE_BITS + REL_TILE_BITS + OFFSET_BITS;

  logic                       input_valid;
  logic                       input_clk;
  logic [QUAD_ENTRY_BITS-1:0] input_quad;
  logic [QUAD_ENTRY_BITS-1:0] queue [DEPTH];
  logic [2:0]                 head;
  logic [2:0]                 tail;
  logic [DEPTH-1:0]           filled;
  logic                       queue_full;
  logic                       from_queue;
  logic                       take_queue;
  logic                       push_pop;
  logic                       push_hold;
  logic [2:0]                 head_step;
  logic [2:0]                 tail_step;
  logic [2:0]                 tail_pop;
  logic [2:0]                 tail_hold;
  logic [DEPTH-1:0]           filled_pop;
  logic [DEPTH-1:0]           filled_hold;
  logic                       drop;
  logic [QUAD_ENTRY_BITS-1:0] head_quad;

  // input register
  rop_clock_gate u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_quad <= {in_data, in_be, in_surface, in_tile, in_offset};
  end

  // queue head, bypassed when empty
  // Occupancy is a thermometer code, one bit an entry, so it moves without an adder.
  assign queue_full = filled[DEPTH-1];
  assign from_queue = filled[0];
  assign head_valid = from_queue || input_valid;
  assign head_quad = from_queue ? queue[head] : input_quad;
  assign {head_data, head_be, head_surface, head_tile, head_offset} = head_quad;

  assign take_queue = pop && from_queue;
  assign drop = input_valid && discard;

  // queue storage
  // The tail entry is written whenever the input register holds a quad, and the tail
  // only moves on a push, so the write enables do not wait for the late pop.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                       entry_clk;
    logic [QUAD_ENTRY_BITS-1:0] entry;

    rop_clock_gate u_entry_gate (
      .clk(clk),
      .enable(input_valid && !queue_full && tail == 3'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= input_quad;
    end

    assign queue[i] = entry;
  end

  // pointers and credits
  // A full queue leaves the quad in the input register. The top has no credit left
  // in that case, so nothing new arrives behind it. The pop comes late from the tag
  // compare, so the next pointers and occupancy are formed for both cases and the pop
  // only selects one.
  assign push_pop = from_queue && input_valid && !queue_full && !discard;
  assign push_hold = input_valid && !queue_full && !discard;
  assign head_step = (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
  assign tail_step = (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
  assign tail_pop = push_pop ? tail_step : tail;
  assign tail_hold = push_hold ? tail_step : tail;
  assign filled_pop = (from_queue && !push_pop) ? {1'b0, filled[DEPTH-1:1]} : filled;
  assign filled_hold = push_hold ? {filled[DEPTH-2:0], 1'b1} : filled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      filled <= '0;
      in_credit <= 1'b0;
    end else begin
      input_valid <= in_valid || (input_valid && queue_full && !discard);
      if (take_queue) begin
        head <= head_step;
      end
      tail <= pop ? tail_pop : tail_hold;
      filled <= pop ? filled_pop : filled_hold;
      in_credit <= pop || drop;
    end
  end

  // checks
  // From an unknown start the registered reset can read as released before it has
  // ever been low, so the checks wait until reset has acted once.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(in_valid && input_valid && queue_full && !take_queue));
    end
  end

endmodule
