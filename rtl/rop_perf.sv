// Perf event registers: the slices' event pulses registered once more
module rop_perf
  import rop_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset_n,

  input  logic [SLICES-1:0] ev_merge,
  input  logic [SLICES-1:0] ev_unmapped,
  input  logic [SLICES-1:0] ev_fill_error,
  input  logic [SLICES-1:0] ev_evict,

  output logic [SLICES-1:0] perf_merge,
  output logic [SLICES-1:0] perf_drop,
  output logic [SLICES-1:0] perf_evict,

  // copies for the drop counters
  output logic [SLICES-1:0] unmapped_event,
  output logic [SLICES-1:0] fill_error_event
);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      perf_merge <= '0;
      perf_drop <= '0;
      perf_evict <= '0;
      unmapped_event <= '0;
      fill_error_event <= '0;
    end else begin
      perf_merge <= ev_merge;
      perf_drop <= ev_unmapped | ev_fill_error;
      perf_evict <= ev_evict;
      unmapped_event <= ev_unmapped;
      fill_error_event <= ev_fill_error;
    end
  end

endmodule
