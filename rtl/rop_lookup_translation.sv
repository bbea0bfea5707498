// Two-way tile translation cache, one macro a way, with a per-set LRU bit in flops
module rop_lookup_translation (
  input  logic        clk,

  // macro port, shared by reads, installs and the walk
  input  logic        enable,
  input  logic [1:0]  write_ways,
  input  logic [7:0]  index,
  input  logic [33:0] write_entry,

  // compare in the cycle after a read
  input  logic [11:0] compare_tag,
  input  logic [7:0]  compare_index,
  output logic        hit,
  output logic        hit_way,
  output logic        mapped,
  output logic [19:0] pfn,
  output logic        victim_way,

  // replacement state
  input  logic        lru_write,
  input  logic [7:0]  lru_index,
  input  logic        lru_victim
);

  logic [33:0] way_entry [2];
  logic [1:0]  way_hit;
  logic        lru [256];

  // ways
  for (genvar w = 0; w < 2; w++) begin : g_way
    rop_sram_256x34 u_way (
      .clk(clk),
      .enable(enable),
      .write(write_ways[w]),
      .addr(index),
      .wdata(write_entry),
      .rdata(way_entry[w])
    );

    assign way_hit[w] = way_entry[w][33] && way_entry[w][32:21] == compare_tag;
  end

  // way select
  assign hit = |way_hit;
  assign hit_way = way_hit[1];
  assign mapped = way_hit[1] ? way_entry[1][20] : way_entry[0][20];
  assign pfn = way_hit[1] ? way_entry[1][19:0] : way_entry[0][19:0];

  // An invalid way is filled first, otherwise the way not used last in the set.
  assign victim_way = !way_entry[0][33] ? 1'b0 : !way_entry[1][33] ? 1'b1 : lru[compare_index];

  always_ff @(posedge clk) begin
    if (lru_write) begin
      lru[lru_index] <= lru_victim;
    end
  end

endmodule
