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
  logic [2:0]                 count;
  logic                       queue_full;
  logic                       from_queue;
  logic                       take_input;
  logic                       take_queue;
  logic                       push;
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
  assign queue_full = count == 3'(DEPTH);
  assign from_queue = count != 3'd0;
  assign head_valid = from_queue || input_valid;
  assign head_quad = from_queue ? queue[head] : input_quad;
  assign {head_data, head_be, head_surface, head_tile, head_offset} = head_quad;

  assign take_input = pop && !from_queue;
  assign take_queue = pop && from_queue;
  assign drop = input_valid && discard;
  assign push = input_valid && !take_input && !queue_full && !discard;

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
  // in that case, so nothing new arrives behind it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
      in_credit <= 1'b0;
    end else begin
      input_valid <= in_valid || (input_valid && queue_full && !discard);
      if (take_queue) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      count <= count + 3'(push) - 3'(take_queue);
      in_credit <= pop || drop;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(in_valid && input_valid && queue_full && !take_queue));
    end
  end

endmodule
