// Range fields of the 16 surface descriptors (SURF_FIRST, SURF_LAST), beside the surface check
module rop_range_table
  import rop_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  // register access, field 0 SURF_FIRST and 1 SURF_LAST
  input  logic                               write,
  input  logic [SURFACE_BITS-1:0]            surface,
  input  logic [1:0]                         field,
  input  logic [3:0]                         strb,
  input  logic [31:0]                        wdata,
  output logic [31:0]                        read_data,

  output logic [SURFACES-1:0]                range_valid,
  output logic [SURFACES-1:0][TILE_BITS-1:0] range_first,
  output logic [SURFACES-1:0][TILE_BITS-1:0] range_last
);

  // Reset loads zeros through the write path: every byte gate opens and the data bus
  // is forced low, so the flops need no reset gate of their own.
  logic [TILE_BITS-1:0] data;
  logic                 valid_data;

  assign data = wdata[TILE_BITS-1:0] & {TILE_BITS{reset_n}};
  assign valid_data = wdata[31] & reset_n;

  for (genvar s = 0; s < SURFACES; s++) begin : g_surface
    for (genvar b = 0; b < 4; b++) begin : g_byte
      localparam int LOW = 8 * b;
      localparam int WIDTH = (b == 3) ? TILE_BITS - 24 : 8;

      logic             first_enable;
      logic             last_enable;
      logic             first_clk;
      logic             last_clk;
      logic [WIDTH-1:0] first_value;
      logic [WIDTH-1:0] last_value;

      assign first_enable = (write & (surface == SURFACE_BITS'(s)) & (field == 2'd0) & strb[b]) | !reset_n;
      assign last_enable = (write & (surface == SURFACE_BITS'(s)) & (field == 2'd1) & strb[b]) | !reset_n;

      rop_clock_gate u_first_gate (
        .clk(core_clk),
        .enable(first_enable),
        .scan_en(scan_en),
        .gated_clk(first_clk)
      );

      rop_clock_gate u_last_gate (
        .clk(core_clk),
        .enable(last_enable),
        .scan_en(scan_en),
        .gated_clk(last_clk)
      );

      always_ff @(posedge first_clk) begin
        first_value <= data[LOW +: WIDTH];
      end

      always_ff @(posedge last_clk) begin
        last_value <= data[LOW +: WIDTH];
      end

      assign range_first[s][LOW +: WIDTH] = first_value;
      assign range_last[s][LOW +: WIDTH] = last_value;

      // VALID shares the gate of the top byte
      if (b == 3) begin : g_valid
        logic valid_value;

        always_ff @(posedge first_clk) begin
          valid_value <= valid_data;
        end

        assign range_valid[s] = valid_value;
      end
    end
  end

  // read back
  always_comb begin
    if (field[0]) begin
      read_data = {4'b0, range_last[surface]};
    end else begin
      read_data = {range_valid[surface], 3'b0, range_first[surface]};
    end
  end

endmodule
