// The combine bank's age order and its survivor mutant from one start and one input stream
module age_miter (
  input logic       clk,
  input logic       reset_n,
  input logic       append_ready,
  input logic       append_valid,
  input logic [4:0] append_index,
  input logic       remove_head,
  input logic       remove_valid,
  input logic [4:0] remove_index
);

  localparam int SLOTS = 24;

  logic               head_valid_original;
  logic               head_valid_mutant;
  logic [4:0]         head_index_original;
  logic [4:0]         head_index_mutant;
  logic [4:0]         count_original;
  logic [4:0]         count_mutant;
  logic [SLOTS*5-1:0] slots_original;
  logic [SLOTS*5-1:0] slots_mutant;

  age_original #(.SLOTS(SLOTS), .INDEX_BITS(5)) u_original (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .append_ready(append_ready),
    .append_valid(append_valid),
    .append_index(append_index),
    .remove_head(remove_head),
    .remove_valid(remove_valid),
    .remove_index(remove_index),
    .head_valid(head_valid_original),
    .head_index(head_index_original),
    .probe_count(count_original),
    .probe_slots(slots_original)
  );

  age_mutant #(.SLOTS(SLOTS), .INDEX_BITS(5)) u_mutant (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .append_ready(append_ready),
    .append_valid(append_valid),
    .append_index(append_index),
    .remove_head(remove_head),
    .remove_valid(remove_valid),
    .remove_index(remove_index),
    .head_valid(head_valid_mutant),
    .head_index(head_index_mutant),
    .probe_count(count_mutant),
    .probe_slots(slots_mutant)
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

  // The combine buffer appends only where its slot gate is open (append_ready is
  // decided by registers, append_valid later in the same cycle).
  always_comb begin
    if (reset_n) begin
      assume (!append_valid || append_ready);
    end
  end

  // The combine buffer removes only entries that are in the order. A room close takes
  // the head of a bank whose order is not empty, a matched close takes an open entry,
  // and the two are never the same entry.
  always_comb begin
    if (reset_n) begin
      assume (32'(remove_valid) + 32'(remove_head) <= 32'(count_original));
    end
  end

  // equal counts, equal live slots, equal head while it is valid
  always_comb begin
    if (started) begin
      assert (count_original == count_mutant);
      assert (head_valid_original == head_valid_mutant);
      if (head_valid_original) begin
        assert (head_index_original == head_index_mutant);
      end
      for (int i = 0; i < SLOTS; i++) begin
        if (i < count_original) begin
          assert (slots_original[5*i +: 5] == slots_mutant[5*i +: 5]);
        end
      end
    end
  end

  // reachability of the cases that matter
  always_comb begin
    if (started && reset_n) begin
      cover (remove_valid && remove_head && append_valid && count_original == 3);
      cover (remove_valid && !remove_head && !append_valid && count_original == 2);
      cover (count_original == 7);
    end
  end

endmodule
