// Eviction of one depth bank. Closed entries of the bank wait in close order, and
// the oldest is read out one row a cycle, in cycles that the quad write leaves the
// bank alone, into the bank's block buffer. A row goes into its buffer slot only when
// the previous block's beat in that slot has been copied out, so the next block can
// start while the last beat of the previous one waits for the egress.
module rop_evict_bank
  import rop_pkg::*;
#(
  parameter int SLOTS = 32,
  parameter int INDEX_BITS = 5
)
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,

  // closed entries of this bank, element 0 first
  input  logic [1:0]                  push_valid,
  input  logic [1:0][INDEX_BITS-1:0]  push_index,

  // row reads
  input  logic                        bank_written,
  output logic                        select_want,
  input  logic                        select_grant,
  output logic                        read_valid,
  output logic [6:0]                  read_addr,
  input  logic [QUAD_BITS-1:0]        read_data,

  // entry release and its block details
  output logic                        free_valid,
  output logic [INDEX_BITS-1:0]       free_index,
  input  logic [BLOCK_ADDR_BITS-1:0]  meta_addr,
  input  logic [15:0]                 meta_mask,
  input  logic                        meta_through,
  input  logic [1:0]                  meta_row,

  // block buffer to the beat queue
  input  logic                        copy,
  input  logic                        copy_beat,
  output logic                        complete,
  output logic [3:0][QUAD_BITS-1:0]   block_rows,
  output logic [BLOCK_ADDR_BITS-1:0]  block_addr,
  output logic [15:0]                 block_mask,
  output logic                        block_through,
  output logic [1:0]                  block_row
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  // close queue
  logic [INDEX_BITS-1:0] queue [SLOTS];
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic [INDEX_BITS-1:0] queue_tail_next;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] count_pushed;

  // reader
  logic                  busy;
  logic [INDEX_BITS-1:0] index;
  logic [1:0]            row;
  logic                  start;
  logic                  next_read;
  logic [INDEX_BITS-1:0] read_index;
  logic [1:0]            read_row;
  logic                  land_valid;
  logic [1:0]            land_row;

  // buffer state
  logic [1:0]            slot_busy;
  logic                  slot_free_low;
  logic                  slot_free_high;
  logic                  full;
  logic                  complete_now;
  logic                  meta_clk;

  // close queue
  assign queue_tail_next = (queue_tail == INDEX_BITS'(SLOTS - 1)) ? '0 : queue_tail + 1'b1;

  always_ff @(posedge clk) begin
    if (push_valid[0] || push_valid[1]) begin
      queue[queue_tail] <= push_valid[0] ? push_index[0] : push_index[1];
    end
    if (push_valid[0] && push_valid[1]) begin
      queue[queue_tail_next] <= push_index[1];
    end
  end

  // The late start only selects the decrement.
  assign count_pushed = queue_count + COUNT_BITS'(push_valid[0]) + COUNT_BITS'(push_valid[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (start) begin
        queue_head <= (queue_head == INDEX_BITS'(SLOTS - 1)) ? '0 : queue_head + 1'b1;
      end
      if (push_valid[0] && push_valid[1]) begin
        queue_tail <= (queue_tail_next == INDEX_BITS'(SLOTS - 1)) ? '0 : queue_tail_next + 1'b1;
      end else if (push_valid[0] || push_valid[1]) begin
        queue_tail <= queue_tail_next;
      end
      queue_count <= start ? count_pushed - COUNT_BITS'(1) : count_pushed;
    end
  end

  // row reads
  // Rows 0 and 2 need their buffer slot empty, or emptied by a copy in this cycle,
  // because their data lands at the end of the next cycle. Rows 1 and 3 follow into
  // a slot that is already reserved.
  assign slot_free_low = !slot_busy[0] || (copy && !copy_beat);
  assign slot_free_high = !slot_busy[1] || (copy && copy_beat);
  assign select_want = !busy && queue_count != '0 && !bank_written && slot_free_low;
  assign start = select_want && select_grant;
  assign next_read = busy && !bank_written && (row != 2'd2 || slot_free_high);
  assign read_valid = start || next_read;
  assign read_index = start ? queue[queue_head] : index;
  assign read_row = start ? 2'd0 : row;
  assign read_addr = 7'({read_index, read_row});

  // The entry is free once its last row has been read.
  assign free_valid = next_read && row == 2'd3;
  assign free_index = index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      row <= '0;
      slot_busy <= '0;
      full <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        row <= 2'd1;
      end else if (next_read) begin
        busy <= row != 2'd3;
        row <= row + 2'd1;
      end
      slot_busy[0] <= start || (slot_busy[0] && !(copy && !copy_beat));
      slot_busy[1] <= (next_read && row == 2'd2) || (slot_busy[1] && !(copy && copy_beat));
      full <= complete_now || (full && !(copy && copy_beat));
      land_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= queue[queue_head];
    end
    land_row <= read_row;
  end

  // block buffer
  assign complete_now = land_valid && land_row == 2'd3;
  assign complete = full || complete_now;

  for (genvar r = 0; r < 4; r++) begin : g_row
    logic                 row_clk;
    logic [QUAD_BITS-1:0] row_data;

    rop_clock_gate u_row_gate (
      .clk(clk),
      .enable(land_valid && land_row == 2'(r)),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= read_data;
    end

    assign block_rows[r] = row_data;
  end

  // block details, taken when the entry is released
  rop_clock_gate u_meta_gate (
    .clk(clk),
    .enable(free_valid),
    .scan_en(scan_en),
    .gated_clk(meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    block_addr <= meta_addr;
    block_mask <= meta_mask;
    block_through <= meta_through;
    block_row <= meta_row;
  end

  // checks
  // From an unknown start the registered reset can read as released before it has
  // ever been low, so the checks wait until reset has acted once.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(read_valid && bank_written));
    end
  end

endmodule
