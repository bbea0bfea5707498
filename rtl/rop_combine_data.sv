// Combine data macros: two depth banks, each split into dwords 0-1 and 2-3 of a row
module rop_combine_data
  import rop_pkg::*;
(
  input  logic                      clk,

  // quad write, cycle 7
  input  logic                      write_valid,
  input  logic                      write_bank,
  input  logic [6:0]                write_addr,
  input  logic [1:0]                write_half,
  input  logic [QUAD_BITS-1:0]      write_data,

  // eviction reads, data in the next cycle
  input  logic [1:0]                read_valid,
  input  logic [1:0][6:0]           read_addr,
  output logic [1:0][QUAD_BITS-1:0] read_data
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;

    assign bank_write = write_valid && write_bank == 1'(b);

    // The macros have no write mask, so a half is written whole or not at all.
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_write;

      assign half_write = bank_write && write_half[h];

      rop_sram_128x64 u_macro (
        .clk(clk),
        .enable(half_write || read_valid[b]),
        .write(half_write),
        .addr(bank_write ? write_addr : read_addr[b]),
        .wdata(write_data[64*h +: 64]),
        .rdata(read_data[b][64*h +: 64])
      );
    end
  end

endmodule
