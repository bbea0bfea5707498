// Quad crossbar from the four check registers to the four slices. Each slice has a
// round-robin arbiter over the ports, a credit counter and an output register that
// drives the slice's quad input. The drain controller stops every arbiter at once.
// The stop and the credits decide only the valid bit and the grant, so the output
// register loads whichever quad the pointer picks while any port asks for the slice.
module rop_crossbar
  import rop_pkg::*;
#(
  parameter int QUAD_PORTS = 4
)
(
  input  logic                                     core_clk,
  input  logic                                     reset_n,
  input  logic                                     scan_en,
  input  logic                                     stop,

  // checked quads
  input  logic [QUAD_PORTS-1:0]                    check_valid,
  input  logic [QUAD_PORTS-1:0][1:0]               check_slice,
  input  logic [QUAD_PORTS-1:0][QUAD_BITS-1:0]     check_data,
  input  logic [QUAD_PORTS-1:0][QUAD_BE_BITS-1:0]  check_be,
  input  logic [QUAD_PORTS-1:0][SURFACE_BITS-1:0]  check_surface,
  input  logic [QUAD_PORTS-1:0][REL_TILE_BITS-1:0] check_tile,
  input  logic [QUAD_PORTS-1:0][OFFSET_BITS-1:0]   check_offset,
  output logic [QUAD_PORTS-1:0]                    check_taken,

  // slice quad inputs
  output logic [SLICES-1:0]                        in_valid,
  output logic [SLICES-1:0][QUAD_BITS-1:0]         in_data,
  output logic [SLICES-1:0][QUAD_BE_BITS-1:0]      in_be,
  output logic [SLICES-1:0][SURFACE_BITS-1:0]      in_surface,
  output logic [SLICES-1:0][REL_TILE_BITS-1:0]     in_tile,
  output logic [SLICES-1:0][OFFSET_BITS-1:0]       in_offset,
  input  logic [SLICES-1:0]                        in_credit
);

  localparam int WORD_BITS = QUAD_BITS + QUAD_BE_BITS + SURFACE_BITS + REL_TILE_BITS + OFFSET_BITS;
  localparam int POINTER_BITS = $clog2(QUAD_PORTS);
  localparam int CREDIT_BITS = $clog2(SLICE_CREDITS + 1);

  logic [QUAD_PORTS-1:0][WORD_BITS-1:0] port_word;
  logic [SLICES-1:0][QUAD_PORTS-1:0]    grant;

  for (genvar p = 0; p < QUAD_PORTS; p++) begin : g_port
    assign port_word[p] = {check_data[p], check_be[p], check_surface[p], check_tile[p], check_offset[p]};
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [QUAD_PORTS-1:0]   request;
    logic [POINTER_BITS-1:0] pointer;
    logic [POINTER_BITS-1:0] granted_port;
    logic [QUAD_PORTS-1:0]   pick;
    logic                    asked;
    logic [CREDIT_BITS-1:0]  credits;
    logic [CREDIT_BITS-1:0]  credits_next;
    logic                    has_credit;
    logic                    credit_return;
    logic                    allowed;
    logic                    send;
    logic [WORD_BITS-1:0]    selected;
    logic                    out_clk;
    logic                    out_valid;
    logic [WORD_BITS-1:0]    out_word;

    for (genvar p = 0; p < QUAD_PORTS; p++) begin : g_request
      assign request[p] = check_valid[p] & (check_slice[p] == 2'(s));
    end

    assign allowed = !stop & has_credit;

    // round robin from the port after the last grant
    always_comb begin
      pick = '0;
      granted_port = pointer;
      for (int k = QUAD_PORTS - 1; k >= 0; k--) begin
        if (request[POINTER_BITS'(pointer + POINTER_BITS'(k))]) begin
          granted_port = POINTER_BITS'(pointer + POINTER_BITS'(k));
        end
      end
      pick[granted_port] = 1'b1;
    end

    assign asked = request != '0;
    assign credits_next = credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);
    assign send = allowed & asked;
    assign grant[s] = pick & {QUAD_PORTS{send}};

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        pointer <= '0;
        credits <= CREDIT_BITS'(SLICE_CREDITS);
        has_credit <= 1'b1;
        credit_return <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        if (send) begin
          pointer <= POINTER_BITS'(granted_port + 1'b1);
        end
        credits <= credits_next;
        has_credit <= credits_next != '0;
        credit_return <= in_credit[s];
        out_valid <= send;
      end
    end

    // output register
    always_comb begin
      selected = '0;
      for (int p = 0; p < QUAD_PORTS; p++) begin
        selected = selected | ({WORD_BITS{pick[p]}} & port_word[p]);
      end
    end

    rop_clock_gate u_out_gate (
      .clk(core_clk),
      .enable(asked),
      .scan_en(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_word <= selected;
    end

    assign in_valid[s] = out_valid;
    assign {in_data[s], in_be[s], in_surface[s], in_tile[s], in_offset[s]} = out_word;
  end

  // each port asks for one slice
  always_comb begin
    check_taken = '0;
    for (int s = 0; s < SLICES; s++) begin
      check_taken = check_taken | grant[s];
    end
  end

endmodule
