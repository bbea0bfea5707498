// Table and bitmap bases of the 16 surface descriptors (SURF_TABLE, SURF_BITMAP), beside the fill unit
module rop_base_table
  import rop_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  // register access, field 2 SURF_TABLE and 3 SURF_BITMAP
  input  logic                               write,
  input  logic [SURFACE_BITS-1:0]            surface,
  input  logic [1:0]                         field,
  input  logic [BASE_BITS/8-1:0]             strb,
  input  logic [BASE_BITS-1:0]               wdata,
  output logic [31:0]                        read_data,

  output logic [SURFACES-1:0][BASE_BITS-1:0] table_base,
  output logic [SURFACES-1:0][BASE_BITS-1:0] bitmap_base
);

  localparam int BASE_BYTES = BASE_BITS / 8;

  // reset loads zeros through the write path, as in the range table
  logic [BASE_BITS-1:0] data;

  assign data = wdata & {BASE_BITS{reset_n}};

  for (genvar s = 0; s < SURFACES; s++) begin : g_surface
    for (genvar b = 0; b < BASE_BYTES; b++) begin : g_byte
      logic       table_enable;
      logic       bitmap_enable;
      logic       table_clk;
      logic       bitmap_clk;
      logic [7:0] table_value;
      logic [7:0] bitmap_value;

      assign table_enable = (write & (surface == SURFACE_BITS'(s)) & (field == 2'd2) & strb[b]) | !reset_n;
      assign bitmap_enable = (write & (surface == SURFACE_BITS'(s)) & (field == 2'd3) & strb[b]) | !reset_n;

      rop_clock_gate u_table_gate (
        .clk(core_clk),
        .enable(table_enable),
        .scan_en(scan_en),
        .gated_clk(table_clk)
      );

      rop_clock_gate u_bitmap_gate (
        .clk(core_clk),
        .enable(bitmap_enable),
        .scan_en(scan_en),
        .gated_clk(bitmap_clk)
      );

      always_ff @(posedge table_clk) begin
        table_value <= data[8*b +: 8];
      end

      always_ff @(posedge bitmap_clk) begin
        bitmap_value <= data[8*b +: 8];
      end

      assign table_base[s][8*b +: 8] = table_value;
      assign bitmap_base[s][8*b +: 8] = bitmap_value;
    end
  end

  // read back
  always_comb begin
    if (field[0]) begin
      read_data = {8'b0, bitmap_base[surface]};
    end else begin
      read_data = {8'b0, table_base[surface]};
    end
  end

endmodule
