// A changed mask gate of the combine entries opens in every cycle that the design's
// gate opens, and in any other cycle loads the value that the mask already holds
module combine_mask_harness
  import rop_pkg::*;
#(
  parameter int ENTRIES = 48,
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int BANK_BITS = ENTRY_BITS - 1
)
(
  input logic                          clk,
  input logic                          reset_n,
  input logic                          quad_valid,
  input logic [QUAD_BITS-1:0]          quad_data,
  input logic [QUAD_BE_BITS-1:0]       quad_be,
  input logic [PFN_BITS-1:0]           quad_pfn,
  input logic [OFFSET_BITS-1:0]        quad_offset,
  input logic                          fence_close,
  input logic [1:0]                    free_valid,
  input logic [1:0][BANK_BITS-1:0]     free_index,
  input logic [1:0][BANK_BITS-1:0]     meta_index
);

  logic                          stage6_valid;
  logic                          stage7_valid;
  logic [ENTRIES-1:0]            open;
  logic [ENTRIES-1:0]            busy;
  logic [ENTRIES-1:0]            match;
  logic [ENTRIES-1:0]            target;
  logic [ENTRIES-1:0]            background;
  logic [ENTRIES-1:0]            load;
  logic [ENTRIES-1:0]            mask_enable;
  logic [ENTRIES*16-1:0]         mask;
  logic [ENTRIES*16-1:0]         mask_next;
  logic                          through;
  logic [15:0]                   stage6_mask;
  logic                          conflict;
  logic                          bypass;
  logic                          allocate;
  logic [ENTRY_BITS-1:0]         alloc_entry;
  logic                          stage7_open;
  logic [ENTRY_BITS-1:0]         stage7_entry;
  logic [1:0]                    candidate_valid;
  logic [1:0][BANK_BITS-1:0]     candidate_index;

  combine_probe #(.COMBINE_ENTRIES(ENTRIES)) u_combine (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_be(quad_be),
    .quad_pfn(quad_pfn),
    .quad_offset(quad_offset),
    .fence_close(fence_close),
    .write_valid(),
    .write_bank(),
    .write_addr(),
    .write_half(),
    .write_data(),
    .close_valid(),
    .close_entry(),
    .free_valid(free_valid),
    .free_index(free_index),
    .meta_index(meta_index),
    .meta_addr(),
    .meta_mask(),
    .meta_through(),
    .meta_row(),
    .free_total(),
    .stage6_valid(stage6_valid),
    .stage7_valid(stage7_valid),
    .all_free(),
    .ev_merge(),
    .probe_open(open),
    .probe_busy(busy),
    .probe_match(match),
    .probe_target(target),
    .probe_background(background),
    .probe_load(load),
    .probe_mask_enable(mask_enable),
    .probe_mask(mask),
    .probe_mask_next(mask_next),
    .probe_through(through),
    .probe_stage6_mask(stage6_mask),
    .probe_conflict(conflict),
    .probe_bypass(bypass),
    .probe_allocate(allocate),
    .probe_alloc_entry(alloc_entry),
    .probe_stage7_open(stage7_open),
    .probe_stage7_entry(stage7_entry),
    .probe_candidate_valid(candidate_valid),
    .probe_candidate_index(candidate_index)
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

  // Environment. A quad that allocates finds a free entry held ready, because the
  // slice issues a quad only while the quads in cycles 4 to 6 leave one free entry.
  // The eviction releases only an entry that was closed and not released since.
  always_comb begin
    if (started && reset_n) begin
      assume (!allocate || candidate_valid[alloc_entry[0]]);
      for (int b = 0; b < 2; b++) begin
        if (free_valid[b]) begin
          assume (32'(free_index[b]) < ENTRIES / 2);
          for (int e = 0; e < ENTRIES; e++) begin
            if (e % 2 == b && free_index[b] == BANK_BITS'(e / 2)) begin
              assume (busy[e] && !open[e]);
            end
          end
        end
      end
    end
  end

  // the design's own mask gate enable
  logic [ENTRIES-1:0] design_enable;
  logic [ENTRIES-1:0] extra;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      design_enable[e] = load[e] || (stage6_valid && !through && target[e]);
      extra[e] = mask_enable[e] && !design_enable[e];
    end
  end

  // changed gate against the design's
  // The first edge from power-up is left out. Every entry is free after it, and an
  // allocation writes the whole mask.
  always_comb begin
    if (started) begin
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!design_enable[e] || mask_enable[e]);
        if (extra[e]) begin
          assert (mask_next[16*e +: 16] == mask[16*e +: 16]);
        end
      end
    end
  end

  // Invariants for the induction. An open entry is busy, the free entry held ready is
  // not, and the match of a quad in cycle 6 names busy entries. Without a quad in cycle
  // 6, an open entry that the last quad matched, and the entry that it allocated for
  // the bypass, hold that quad's dwords.
  always_comb begin
    if (started) begin
      assert ((open & ~busy) == '0);
      for (int b = 0; b < 2; b++) begin
        if (candidate_valid[b]) begin
          assert (32'(candidate_index[b]) < ENTRIES / 2);
          for (int e = 0; e < ENTRIES; e++) begin
            if (e % 2 == b && candidate_index[b] == BANK_BITS'(e / 2)) begin
              assert (!busy[e]);
            end
          end
        end
      end
      if (stage6_valid) begin
        assert ((match & ~busy) == '0);
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (!stage6_valid && match[e] && open[e]) begin
          assert (!through && (stage6_mask & ~mask[16*e +: 16]) == '0);
        end
        if (!stage6_valid && stage7_valid && stage7_open && stage7_entry == ENTRY_BITS'(e)) begin
          assert (!through && (stage6_mask & ~mask[16*e +: 16]) == '0);
        end
      end
    end
  end

  // An allocation opens the gate of an entry that is not a target, so the new mask
  // comes from the quad alone.
  always_comb begin
    if (started && reset_n && allocate) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_entry == ENTRY_BITS'(e)) begin
          assert (load[e] && !target[e]);
        end
      end
    end
  end

  // reachability of the extra loads
  always_comb begin
    if (started) begin
      cover (reset_n && |(extra & match));
      cover (reset_n && bypass && |extra);
      cover (reset_n && fence_close && |extra);
      cover (reset_n && !stage6_valid && |(background & match & open));
      cover (!reset_n && |extra);
    end
  end

endmodule
