// Direct-mapped residency bitmap cache: 64 tile bits a line, tag and valid in their own macro
module rop_lookup_residency (
  input  logic        clk,

  // macro port
  input  logic        enable,
  input  logic        write,
  input  logic        write_line,
  input  logic [7:0]  index,
  input  logic        write_valid,
  input  logic [7:0]  write_tag,
  input  logic [63:0] write_bits,

  // compare in the cycle after a read
  input  logic [7:0]  compare_tag,
  input  logic [7:0]  compare_high,
  input  logic [7:0]  compare_low,
  output logic        hit,
  output logic        resident
);

  logic [31:0] tag_word;
  logic [63:0] line;
  logic [63:0] bit_select;

  // tags
  rop_sram_256x32 u_tags (
    .clk(clk),
    .enable(enable),
    .write(write),
    .addr(index),
    .wdata({23'd0, write_valid, write_tag}),
    .rdata(tag_word)
  );

  // The walk clears tags only, so the line macro stays idle during it.
  rop_sram_256x64 u_lines (
    .clk(clk),
    .enable(enable && (!write || write_line)),
    .write(write),
    .addr(index),
    .wdata(write_bits),
    .rdata(line)
  );

  // compare
  assign hit = tag_word[8] && tag_word[7:0] == compare_tag;
  // The tile bit is selected by two one-hot halves of its index, which keeps the late
  // macro data two gates from the result.
  for (genvar i = 0; i < 64; i++) begin : g_bit
    assign bit_select[i] = compare_high[i / 8] && compare_low[i % 8];
  end

  assign resident = |(line & bit_select);

endmodule
