// Open entries of one combine bank in allocation order, oldest at slot 0
module rop_combine_age #(
  parameter int SLOTS = 32,
  parameter int INDEX_BITS = 5
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  append_ready,
  input  logic                  append_valid,
  input  logic [INDEX_BITS-1:0] append_index,
  input  logic                  remove_head,
  input  logic                  remove_valid,
  input  logic [INDEX_BITS-1:0] remove_index,

  output logic                  head_valid,
  output logic [INDEX_BITS-1:0] head_index
);

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  logic [INDEX_BITS-1:0]    slot [SLOTS];
  logic [INDEX_BITS-1:0]    closed_up [SLOTS];
  logic [INDEX_BITS-1:0]    shifted [SLOTS];
  logic [SLOTS-1:0]         found;
  logic [SLOTS-1:0]         at_or_above;
  logic [SLOTS-1:0]         append_here;
  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    count_after;
  logic                     slots_clk;

  // slots at and above the removed entry
  // Slots past the count can hold stale copies of an index, but the live copy is
  // always below them, so the first match is the right one.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      found[i] = slot[i] == remove_index;
    end
    for (int i = 0; i < SLOTS; i++) begin
      at_or_above[i] = |(found & ({SLOTS{1'b1}} >> (SLOTS - 1 - i)));
    end
  end

  // Slots above the removed entry move down one, then all move down one more when the
  // head is closed. The two removals are never the same entry.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      if (remove_valid && at_or_above[i] && i < SLOTS - 1) begin
        closed_up[i] = slot[i + 1];
      end else begin
        closed_up[i] = slot[i];
      end
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (remove_head && i < SLOTS - 1) begin
        shifted[i] = closed_up[i + 1];
      end else begin
        shifted[i] = closed_up[i];
      end
    end
  end

  assign count_after = count - COUNT_BITS'(remove_valid) - COUNT_BITS'(remove_head);

  // The append slot is decoded from the registered count for each number of removals.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      case ({remove_valid, remove_head})
        2'b00: append_here[i] = count == COUNT_BITS'(i);
        2'b11: append_here[i] = count == COUNT_BITS'(i + 2);
        default: append_here[i] = count == COUNT_BITS'(i + 1);
      endcase
    end
  end

  // storage
  // The gate opens whenever an append can come (append_ready, decided by registers),
  // and append_valid, which comes later in the cycle, selects the slots' new values:
  // with no append and no removal they load their own values again.
  rop_clock_gate u_slots_gate (
    .clk(clk),
    .enable(append_ready || remove_head || remove_valid),
    .scan_en(scan_en),
    .gated_clk(slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (append_valid && append_here[i]) begin
        slot[i] <= append_index;
      end else begin
        slot[i] <= shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else begin
      count <= append_valid ? count_after + COUNT_BITS'(1) : count_after;
    end
  end

  assign head_valid = count != '0;
  assign head_index = slot[0];

endmodule
