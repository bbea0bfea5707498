// Eviction: the two bank readers, the close order across the banks and the beat queue
// in front of the block port. Blocks are copied out of the bank buffers one beat a
// cycle in the order in which they closed, and a block's first beat is copied only
// once all four rows are in, so its two beats leave back to back. The beat queue holds
// three beats, which keeps both banks reading while the egress serves the other slice.
module rop_evict
  import rop_pkg::*;
#(
  parameter int COMBINE_ENTRIES = 48,
  localparam int ENTRY_BITS = $clog2(COMBINE_ENTRIES),
  localparam int BANK_BITS = ENTRY_BITS - 1
)
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,

  // closed entries, element 0 first
  input  logic [1:0]                       close_valid,
  input  logic [1:0][ENTRY_BITS-1:0]       close_entry,

  // combine macros
  input  logic                             write_valid,
  input  logic                             write_bank,
  output logic [1:0]                       read_valid,
  output logic [1:0][6:0]                  read_addr,
  input  logic [1:0][QUAD_BITS-1:0]        read_data,

  // entry release and block details
  output logic [1:0]                       free_valid,
  output logic [1:0][BANK_BITS-1:0]        free_index,
  input  logic [1:0][BLOCK_ADDR_BITS-1:0]  meta_addr,
  input  logic [1:0][15:0]                 meta_mask,
  input  logic [1:0]                       meta_through,
  input  logic [1:0][1:0]                  meta_row,

  // block port
  output logic                             blk_valid,
  input  logic                             blk_ready,
  output logic [BLOCK_ADDR_BITS-1:0]       blk_addr,
  output logic [BEAT_BITS-1:0]             blk_data,
  output logic [BEAT_BE_BITS-1:0]          blk_be,
  output logic                             blk_last,

  output logic                             ev_evict,
  output logic                             empty
);

  // Blocks in the close order are closed entries plus at most one released block
  // waiting in each bank buffer.
  localparam int ORDER_DEPTH = COMBINE_ENTRIES + 2;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);
  localparam int BEAT_ENTRY_BITS = BLOCK_ADDR_BITS + BEAT_BITS + BEAT_BE_BITS + 1;

  // bank readers
  logic [1:0]                       select_want;
  logic [1:0]                       select_grant;
  logic                             select_turn;
  logic [1:0]                       complete;
  logic [1:0][3:0][QUAD_BITS-1:0]   block_rows;
  logic [1:0][BLOCK_ADDR_BITS-1:0]  block_addr;
  logic [1:0][15:0]                 block_mask;
  logic [1:0]                       block_through;
  logic [1:0][1:0]                  block_row;
  logic [1:0]                       copy_bank;

  // close order
  logic [ORDER_DEPTH-1:0]           order;
  logic [ORDER_DEPTH-1:0]           order_next_select;
  logic [ORDER_BITS-1:0]            order_head;
  logic [ORDER_BITS-1:0]            order_tail;
  logic [ORDER_BITS-1:0]            order_tail_next;
  logic [ORDER_COUNT_BITS-1:0]      order_count;
  logic [ORDER_BITS-1:0]            order_head_next;
  logic                             order_advance;
  logic                             source;
  logic                             source_hold;
  logic                             source_advance;

  // copy into the beat queue
  logic                             beat;
  logic                             copy;
  logic                             pop;
  logic [BLOCK_ADDR_BITS-1:0]       beat_addr;
  logic [BEAT_BITS-1:0]             beat_data;
  logic [BEAT_BE_BITS-1:0]          beat_be;
  logic [3:0][QUAD_BITS-1:0]        source_rows;
  logic [15:0]                      source_mask;
  logic [1:0]                       source_row;
  logic                             source_through;
  logic [15:0]                      through_be;
  logic [BEAT_BE_BITS-1:0]          merged_be;
  logic [7:0]                       beat_dwords;
  logic [BEAT_ENTRY_BITS-1:0]       incoming;

  // beat queue, slot 0 drives the port
  logic [1:0]                       beat_count;
  logic [1:0]                       count_after_pop;
  logic [BEAT_ENTRY_BITS-1:0]       beat_slot [3];

  // bank readers
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [1:0]                 push_valid;
    logic [1:0][BANK_BITS-1:0]  push_index;

    // Both closes of a cycle can fall in one bank, so element 0 of a bank is its
    // first close.
    assign push_valid[0] = (close_valid[0] && close_entry[0][0] == 1'(b))
                           || (close_valid[1] && close_entry[1][0] == 1'(b));
    assign push_valid[1] = close_valid[0] && close_entry[0][0] == 1'(b)
                           && close_valid[1] && close_entry[1][0] == 1'(b);
    assign push_index[0] = (close_valid[0] && close_entry[0][0] == 1'(b))
                           ? close_entry[0][ENTRY_BITS-1:1] : close_entry[1][ENTRY_BITS-1:1];
    assign push_index[1] = close_entry[1][ENTRY_BITS-1:1];

    rop_evict_bank #(
      .SLOTS(COMBINE_ENTRIES / 2),
      .INDEX_BITS(BANK_BITS)
    ) u_bank (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .push_valid(push_valid),
      .push_index(push_index),
      .bank_written(write_valid && write_bank == 1'(b)),
      .select_want(select_want[b]),
      .select_grant(select_grant[b]),
      .read_valid(read_valid[b]),
      .read_addr(read_addr[b]),
      .read_data(read_data[b]),
      .free_valid(free_valid[b]),
      .free_index(free_index[b]),
      .meta_addr(meta_addr[b]),
      .meta_mask(meta_mask[b]),
      .meta_through(meta_through[b]),
      .meta_row(meta_row[b]),
      .copy(copy_bank[b]),
      .copy_beat(beat),
      .complete(complete[b]),
      .block_rows(block_rows[b]),
      .block_addr(block_addr[b]),
      .block_mask(block_mask[b]),
      .block_through(block_through[b]),
      .block_row(block_row[b])
    );
  end

  // One block is selected a cycle, so the eviction event has a fixed distance from
  // its selection. Both banks want the same cycle only when nothing is written.
  assign select_grant[0] = select_want[0] && !(select_want[1] && select_turn);
  assign select_grant[1] = select_want[1] && !(select_want[0] && !select_turn);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_turn <= 1'b0;
      ev_evict <= 1'b0;
    end else begin
      if (&select_want) begin
        select_turn <= !select_turn;
      end
      ev_evict <= |(select_want & select_grant);
    end
  end

  // close order, one bank bit a block
  assign order_tail_next = (order_tail == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_tail + 1'b1;

  always_ff @(posedge clk) begin
    if (close_valid[0] || close_valid[1]) begin
      order[order_tail] <= close_valid[0] ? close_entry[0][0] : close_entry[1][0];
    end
    if (close_valid[0] && close_valid[1]) begin
      order[order_tail_next] <= close_entry[1][0];
    end
  end

  // The bank bit at the head is kept in a register, so the copy does not wait for a
  // read of the whole order array. Its next value comes from the array or from a
  // close written in this cycle.
  assign order_advance = copy && beat;

  // The second read is an AND-OR on a decoded pointer so that synthesis keeps the two
  // reads apart instead of muxing one pointer in front of a single read.
  assign order_next_select = ORDER_DEPTH'(1) << order_head_next;

  always_comb begin
    source_hold = order[order_head];
    if (close_valid[0] && order_head == order_tail) begin
      source_hold = close_entry[0][0];
    end else if (close_valid[1] && order_head == order_tail) begin
      source_hold = close_entry[1][0];
    end else if (close_valid[0] && close_valid[1] && order_head == order_tail_next) begin
      source_hold = close_entry[1][0];
    end
    source_advance = |(order & order_next_select);
    if (close_valid[0] && order_head_next == order_tail) begin
      source_advance = close_entry[0][0];
    end else if (close_valid[1] && order_head_next == order_tail) begin
      source_advance = close_entry[1][0];
    end else if (close_valid[0] && close_valid[1] && order_head_next == order_tail_next) begin
      source_advance = close_entry[1][0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      source <= 1'b0;
    end else begin
      source <= order_advance ? source_advance : source_hold;
    end
  end

  // copy one beat a cycle
  // The first beat waits until the block is complete, at the latest in the cycle its
  // last row lands. The queue limit uses the registered count only.
  assign copy = order_count != '0 && beat_count != 2'd3 && (beat || complete[source]);
  assign copy_bank[0] = copy && !source;
  assign copy_bank[1] = copy && source;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_head <= '0;
      order_head_next <= ORDER_BITS'(1);
      order_tail <= '0;
      order_count <= '0;
      beat <= 1'b0;
    end else begin
      if (order_advance) begin
        order_head <= order_head_next;
        order_head_next <= (order_head_next == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_head_next + 1'b1;
      end
      if (close_valid[0] && close_valid[1]) begin
        order_tail <= (order_tail_next == ORDER_BITS'(ORDER_DEPTH - 1)) ? '0 : order_tail_next + 1'b1;
      end else if (close_valid[0] || close_valid[1]) begin
        order_tail <= order_tail_next;
      end
      order_count <= order_count + ORDER_COUNT_BITS'(close_valid[0]) + ORDER_COUNT_BITS'(close_valid[1])
                     - ORDER_COUNT_BITS'(order_advance);
      if (copy) begin
        beat <= !beat;
      end
    end
  end

  // beat contents
  // A merged block has four enables for each valid dword. A write-through block has
  // its quad's enables on its own row.
  assign source_rows = source ? block_rows[1] : block_rows[0];
  assign source_mask = source ? block_mask[1] : block_mask[0];
  assign source_row = source ? block_row[1] : block_row[0];
  assign source_through = source ? block_through[1] : block_through[0];
  assign beat_addr = source ? block_addr[1] : block_addr[0];
  assign beat_data = beat ? {source_rows[3], source_rows[2]} : {source_rows[1], source_rows[0]};
  assign beat_dwords = beat ? source_mask[15:8] : source_mask[7:0];
  assign through_be = (source_row[1] == beat) ? source_mask : 16'd0;

  for (genvar d = 0; d < 8; d++) begin : g_dword
    assign merged_be[4*d +: 4] = {4{beat_dwords[d]}};
  end

  assign beat_be = !source_through ? merged_be
                   : source_row[0] ? {through_be, 16'd0} : {16'd0, through_be};

  assign incoming = {beat_addr, beat_data, beat_be, beat};

  // beat queue
  assign pop = blk_valid && blk_ready;
  assign count_after_pop = beat_count - 2'(pop);

  for (genvar i = 0; i < 3; i++) begin : g_slot
    logic                       fill;
    logic                       shift;
    logic                       slot_clk;
    logic [BEAT_ENTRY_BITS-1:0] slot;

    // A slot takes the copied beat when it is the first empty one after the pop, or
    // the beat above it when the queue moves down.
    assign fill = copy && count_after_pop == 2'(i);
    rop_clock_gate u_slot_gate (
      .clk(clk),
      .enable(fill || shift),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    if (i < 2) begin : g_shift
      assign shift = pop && beat_count > 2'(i + 1);

      always_ff @(posedge slot_clk) begin
        slot <= fill ? incoming : beat_slot[i + 1];
      end
    end else begin : g_top
      assign shift = 1'b0;

      always_ff @(posedge slot_clk) begin
        slot <= incoming;
      end
    end

    assign beat_slot[i] = slot;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= '0;
      blk_valid <= 1'b0;
    end else begin
      beat_count <= count_after_pop + 2'(copy);
      blk_valid <= (count_after_pop + 2'(copy)) != 2'd0;
    end
  end

  assign {blk_addr, blk_data, blk_be, blk_last} = beat_slot[0];

  assign empty = order_count == '0 && beat_count == '0;

endmodule
