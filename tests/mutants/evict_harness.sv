// Row 1 of a bank's block buffer is never copied out between a row 0 landing and the
// row 1 landing that follows it
module evict_harness
  import rop_pkg::*;
(
  input logic                             clk,
  input logic                             reset_n,
  input logic [1:0]                       close_valid,
  input logic [1:0][5:0]                  close_entry,
  input logic                             write_valid,
  input logic                             write_bank,
  input logic [1:0][QUAD_BITS-1:0]        read_data,
  input logic [1:0][BLOCK_ADDR_BITS-1:0]  meta_addr,
  input logic [1:0][15:0]                 meta_mask,
  input logic [1:0]                       meta_through,
  input logic [1:0][1:0]                  meta_row,
  input logic                             blk_ready
);

  logic [1:0]      read_valid;
  logic [1:0][6:0] read_addr;
  logic [1:0]      free_valid;
  logic [1:0][4:0] free_index;
  logic            blk_valid;
  logic [1:0]      copy_bank;
  logic            beat;
  logic            source;
  logic [5:0]      order_head;
  logic [5:0]      order_head_next;
  logic [5:0]      order_tail;
  logic [5:0]      order_count;
  logic [49:0]     order;
  logic [1:0]      land_valid;
  logic [1:0][1:0] land_row;
  logic [1:0]      full;
  logic [1:0][1:0] slot_busy;
  logic [1:0]      busy;
  logic [1:0][1:0] row;

  evict_probe #(.COMBINE_ENTRIES(48)) u_evict (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_data(read_data),
    .free_valid(free_valid),
    .free_index(free_index),
    .meta_addr(meta_addr),
    .meta_mask(meta_mask),
    .meta_through(meta_through),
    .meta_row(meta_row),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_addr(),
    .blk_data(),
    .blk_be(),
    .blk_last(),
    .ev_evict(),
    .empty(),
    .probe_copy_bank(copy_bank),
    .probe_beat(beat),
    .probe_source(source),
    .probe_order_head(order_head),
    .probe_order_head_next(order_head_next),
    .probe_order_tail(order_tail),
    .probe_order_count(order_count),
    .probe_order(order),
    .probe_land_valid(land_valid),
    .probe_land_row(land_row),
    .probe_full(full),
    .probe_slot_busy(slot_busy),
    .probe_busy(busy),
    .probe_row(row)
  );

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
  end

  // Combine buffer side. The second close of a cycle comes with a first one. The close
  // order never overflows, because it holds the closed entries, at most 48, and at most
  // one freed block waiting in each bank buffer. Everything else is left free.
  always_comb begin
    if (reset_n) begin
      assume (!close_valid[1] || close_valid[0]);
      assume (32'(order_count) + 32'(close_valid[0]) + 32'(close_valid[1]) <= 50);
    end
  end

  // Row 1 of a bank's buffer is stale from a row 0 landing to the next row 1 landing. A
  // core reset does not end the window, since the buffer rows keep their data.
  logic [1:0] stale = 2'b00;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (land_valid[b] && land_row[b] == 2'd0) begin
        stale[b] <= 1'b1;
      end else if (land_valid[b] && land_row[b] == 2'd1) begin
        stale[b] <= 1'b0;
      end
    end
  end

  // no beat 0 copy from a bank while its row 1 is stale
  always_comb begin
    if (started) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(copy_bank[b] && !beat && stale[b]));
      end
    end
  end

  // Invariants for the induction. The head register follows the order array, rows land
  // in order, and while a bank reads its next block the last beat of the block before
  // is the one being copied.
  always_comb begin
    if (started) begin
      assert (order_head < 50 && order_tail < 50 && order_count <= 50);
      assert (order_head_next == (order_head == 6'd49 ? 6'd0 : order_head + 6'd1));
      assert (32'(order_count) % 50 == (32'(order_tail) + 50 - 32'(order_head)) % 50);
      if (beat) begin
        assert (order_count != 0);
      end
      if (order_count != 0) begin
        assert (source == order[order_head]);
      end
      for (int b = 0; b < 2; b++) begin
        if (busy[b]) begin
          assert (row[b] != 2'd0 && slot_busy[b][0]);
        end
        if (land_valid[b]) begin
          assert (slot_busy[b][0]);
        end
        if (land_valid[b] && land_row[b] == 2'd0) begin
          assert (busy[b] && row[b] == 2'd1);
        end
        if (land_valid[b] && land_row[b] == 2'd1) begin
          assert (busy[b] && row[b] == 2'd2);
        end
        if (land_valid[b] && land_row[b] == 2'd2) begin
          assert (busy[b] && row[b] == 2'd3);
        end
        if (land_valid[b] && land_row[b] == 2'd3) begin
          assert (!busy[b]);
        end
        if (stale[b]) begin
          assert ((busy[b] && (row[b] == 2'd1 || (row[b] == 2'd2 && land_valid[b] && land_row[b] == 2'd1)))
                  || (!busy[b] && !full[b] && !land_valid[b]));
        end
        if (full[b] && (busy[b] || !slot_busy[b][0])) begin
          assert (beat && source == 1'(b));
        end
      end
    end
  end

  // reachability
  always_comb begin
    if (started && reset_n) begin
      for (int b = 0; b < 2; b++) begin
        cover (copy_bank[b] && beat && stale[b]);
        cover (copy_bank[b] && !beat && full[b]);
      end
      cover (order_count == 6 && close_valid == 2'b11);
    end
  end

endmodule
