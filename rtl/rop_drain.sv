// Remap drain controller. A fence stops the crossbar, raises fence_req to every slice
// and starts the L2 walk in the same edge, and completes when every slice reports
// fence_done, the egress is empty, no fill is outstanding and the walk has ended. One
// more START can wait behind a running fence. HOLD keeps the west ports closed after
// completion until RELEASE.
module rop_drain
  import rop_pkg::*;
(
  input  logic              core_clk,
  input  logic              reset_n,

  // FENCE register write
  input  logic              fence_write,
  input  logic              fence_start,
  input  logic              fence_hold,
  input  logic              fence_release,

  // completion conditions
  input  logic [SLICES-1:0] fence_done,
  input  logic              egress_empty,
  input  logic              fill_idle,
  input  logic              walk_active,

  output logic              fence_req,
  output logic              crossbar_stop,
  output logic              walk_start,
  output logic              west_held,
  output logic              fence_completed,

  // status
  output logic              fence_busy,
  output logic              fence_queued
);

  logic running;
  logic run_hold;
  logic queued;
  logic queued_hold;
  logic held;
  logic start_written;
  logic hold_written;
  logic release_written;
  logic request;
  logic request_hold;
  logic complete;
  logic launch;

  assign start_written = fence_write & fence_start;
  assign hold_written = start_written & fence_hold;
  assign release_written = fence_write & fence_release;

  assign request = queued | start_written;
  assign request_hold = (queued & queued_hold) | hold_written;

  // A new fence waits until every fence_done of the last one has fallen.
  assign launch = request & !running & (fence_done == '0);
  assign complete = running & (&fence_done) & egress_empty & fill_idle & !walk_active;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      run_hold <= 1'b0;
      queued <= 1'b0;
      queued_hold <= 1'b0;
      held <= 1'b0;
      fence_completed <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
        run_hold <= request_hold;
        queued <= 1'b0;
        queued_hold <= 1'b0;
      end else begin
        if (complete) begin
          running <= 1'b0;
        end
        if (request) begin
          queued <= 1'b1;
          queued_hold <= request_hold;
        end
      end
      held <= (held & !release_written) | (complete & run_hold);
      fence_completed <= complete;
    end
  end

  assign fence_req = running;
  assign crossbar_stop = running;
  assign walk_start = launch;
  assign west_held = held;
  assign fence_busy = running | queued;
  assign fence_queued = queued;

endmodule
