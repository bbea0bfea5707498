// Free entry of one combine bank held ready for the next allocation
module rop_combine_free #(
  parameter int SLOTS = 32,
  parameter int INDEX_BITS = 5
)
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [SLOTS-1:0]      busy,
  input  logic                  take,
  output logic                  candidate_valid,
  output logic [INDEX_BITS-1:0] candidate_index
);

  localparam int GROUP = 8;
  localparam int GROUPS = (SLOTS + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] available;
  logic [GROUPS-1:0]       group_any;
  logic [2:0]              group_first [GROUPS];
  logic                    found;
  logic [INDEX_BITS-1:0]   first;

  // The candidate itself is kept out of the search, so a taken candidate is
  // replaced in the same cycle.
  always_comb begin
    available = '0;
    for (int i = 0; i < SLOTS; i++) begin
      available[i] = !busy[i] && !(candidate_valid && candidate_index == INDEX_BITS'(i));
    end
  end

  // lowest free index, by groups of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |available[g*GROUP +: GROUP];
      group_first[g] = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (available[g*GROUP + i]) begin
          group_first[g] = 3'(i);
        end
      end
    end
    found = |group_any;
    first = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first = INDEX_BITS'(g * GROUP) + INDEX_BITS'(group_first[g]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
    end else if (!candidate_valid || take) begin
      candidate_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_valid || take) begin
      candidate_index <= first;
    end
  end

endmodule
