// Release rule of the combine buffer, bound into every slice's copy
module rop_entry_release_check
  import rop_tb_pkg::*;
#(
  parameter int COMBINE_ENTRIES = 48,
  localparam int BANK_BITS = $clog2(COMBINE_ENTRIES) - 1
)
(
  input logic                        clk,
  input logic                        reset_n,
  input logic [1:0]                  free_valid,
  input logic [1:0][BANK_BITS-1:0]   free_index,
  input logic [COMBINE_ENTRIES-1:0]  entry_open,
  input logic [COMBINE_ENTRIES-1:0]  entry_busy
);

  bit     reset_seen = 1'b0;
  longint releases = 0;
  string  place = $sformatf("%m");

  // From an unknown start the registered reset can read as released before it was
  // ever low, so the check waits until reset has acted once.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      for (int b = 0; b < 2; b++) begin
        if (free_valid[b]) begin
          int e;
          e = 2 * int'(free_index[b]) + b;
          releases++;
          if (!entry_busy[e] || entry_open[e]) begin
            env.fail($sformatf("%s: bank %0d releases entry %0d, which is %s", place, b, e, entry_open[e] ? "open" : "free"));
          end
        end
      end
    end
  end

  final begin
    $display("ENTRY RELEASES %0d %s", releases, place);
  end

endmodule

bind rop_combine rop_entry_release_check #(
  .COMBINE_ENTRIES(COMBINE_ENTRIES)
) u_release_check (
  .clk(clk),
  .reset_n(reset_n),
  .free_valid(free_valid),
  .free_index(free_index),
  .entry_open(entry_open),
  .entry_busy(entry_busy)
);
