// Remap drain controller. A fence stops the crossbar, raises fence_req and starts the
// L2 walk in one edge, and completes once the slices, the egress, the fills and the
// walk are all done. A fence with HOLD first closes the west ports and lets every
// accepted quad be merged or dropped, and the ports stay closed after it until RELEASE.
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

  // quads in the unit
  input  logic              west_empty,
  input  logic [SLICES-1:0] slice_in_valid,
  input  logic [SLICES-1:0] slice_merge,
  input  logic [SLICES-1:0] slice_unmapped,
  input  logic [SLICES-1:0] slice_fill_error,

  // completion conditions
  input  logic [SLICES-1:0] fence_done,
  input  logic              egress_empty,
  input  logic              fill_idle,
  input  logic              walk_active,

  output logic              fence_req,
  output logic              crossbar_stop,
  output logic              walk_start,
  output logic              west_closed,
  output logic              descriptor_blocked,
  output logic              fence_completed,

  // status
  output logic              fence_busy,
  output logic              fence_held,
  output logic              fence_queued
);

  localparam int COUNT_BITS = 4;

  logic running;
  logic run_hold;
  logic emptying;
  logic queued;
  logic queued_hold;
  logic held;
  logic drained;
  logic start_written;
  logic hold_written;
  logic release_written;
  logic request;
  logic request_hold;
  logic complete;
  logic launch;
  logic proceed;
  logic slices_empty;

  // Quads that the crossbar has sent to each slice and that have not yet been merged or
  // dropped there. Every quad ends in exactly one of the three slice events.
  logic [SLICES-1:0][COUNT_BITS-1:0] in_slice;

  for (genvar s = 0; s < SLICES; s++) begin : g_in_slice
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        in_slice[s] <= '0;
      end else begin
        in_slice[s] <= in_slice[s] + COUNT_BITS'(slice_in_valid[s])
                     - COUNT_BITS'(slice_merge[s]) - COUNT_BITS'(slice_unmapped[s])
                     - COUNT_BITS'(slice_fill_error[s]);
      end
    end
  end

  always_comb begin
    slices_empty = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      slices_empty = slices_empty & (in_slice[s] == '0);
    end
  end

  // Once the west ports are closed nothing can enter, so a registered copy of the
  // empty state is never too early.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      drained <= 1'b0;
    end else begin
      drained <= west_empty & (slice_in_valid == '0) & slices_empty;
    end
  end

  // requests
  assign start_written = fence_write & fence_start;
  assign hold_written = start_written & fence_hold;
  assign release_written = fence_write & fence_release;

  assign request = queued | start_written;
  assign request_hold = (queued & queued_hold) | hold_written;

  // A new fence waits until every fence_done of the last one has fallen.
  assign launch = request & !running & (fence_done == '0);
  assign proceed = emptying & drained;
  assign complete = running & !emptying & (&fence_done) & egress_empty & fill_idle & !walk_active;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      run_hold <= 1'b0;
      emptying <= 1'b0;
      queued <= 1'b0;
      queued_hold <= 1'b0;
      held <= 1'b0;
      fence_completed <= 1'b0;
    end else begin
      if (launch) begin
        running <= 1'b1;
        run_hold <= request_hold;
        emptying <= request_hold;
        queued <= 1'b0;
        queued_hold <= 1'b0;
      end else begin
        if (complete) begin
          running <= 1'b0;
        end
        if (proceed) begin
          emptying <= 1'b0;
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

  assign fence_req = running & !emptying;
  assign crossbar_stop = fence_req;
  assign walk_start = (launch & !request_hold) | proceed;
  assign west_closed = held | (running & run_hold);
  // A HOLD START that waits behind another fence blocks descriptor writes too, so
  // none can land while quads accepted before it are still in the unit.
  assign descriptor_blocked = (running & run_hold) | (queued & queued_hold);
  assign fence_busy = running | queued;
  assign fence_held = held;
  assign fence_queued = queued;

  // checks
  // From an unknown start the registered reset can read as released before it has
  // ever been low, so the checks wait until reset has acted once.
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(slice_in_valid[s] && in_slice[s] == '1));
        assert (in_slice[s] != '0 || !(slice_merge[s] || slice_unmapped[s] || slice_fill_error[s]));
      end
    end
  end

endmodule
