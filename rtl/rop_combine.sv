// Write-combine buffer state, cycles 5 to 7. In cycle 5 the quad's block address is
// compared with every open entry and the match vector is registered. In cycle 6 we
// merge the quad into the matching entry or allocate one, close entries that are full,
// flushed or needed for room, and in cycle 7 the quad's row is written to its bank.
// Closed entries go to the eviction in close order and come back free after their
// last row has been read.
module rop_combine
  import rop_pkg::*;
#(
  parameter int COMBINE_ENTRIES = 48,
  localparam int ENTRY_BITS = $clog2(COMBINE_ENTRIES),
  localparam int BANK_BITS = ENTRY_BITS - 1,
  localparam int COUNT_BITS = ENTRY_BITS + 1
)
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               scan_en,

  // translated quad, cycle 5
  input  logic                               quad_valid,
  input  logic [QUAD_BITS-1:0]               quad_data,
  input  logic [QUAD_BE_BITS-1:0]            quad_be,
  input  logic [PFN_BITS-1:0]                quad_pfn,
  input  logic [OFFSET_BITS-1:0]             quad_offset,
  input  logic                               fence_close,

  // combine SRAM write, cycle 7
  output logic                               write_valid,
  output logic                               write_bank,
  output logic [6:0]                         write_addr,
  output logic [1:0]                         write_half,
  output logic [QUAD_BITS-1:0]               write_data,

  // closed entries, element 0 closed first
  output logic [1:0]                         close_valid,
  output logic [1:0][ENTRY_BITS-1:0]         close_entry,

  // eviction: entries read out, and their block details
  input  logic [1:0]                         free_valid,
  input  logic [1:0][BANK_BITS-1:0]          free_index,
  input  logic [1:0][BANK_BITS-1:0]          meta_index,
  output logic [1:0][BLOCK_ADDR_BITS-1:0]    meta_addr,
  output logic [1:0][15:0]                   meta_mask,
  output logic [1:0]                         meta_through,
  output logic [1:0][1:0]                    meta_row,

  // occupancy and events
  output logic [COUNT_BITS-1:0]              free_total,
  output logic                               stage6_valid,
  output logic                               stage7_valid,
  output logic                               all_free,
  output logic                               ev_merge
);

  localparam int BANK_ENTRIES = COMBINE_ENTRIES / 2;
  localparam int BANK_GROUPS = (BANK_ENTRIES + 3) / 4;

  // entries
  logic [BLOCK_ADDR_BITS-1:0]  entry_addr [COMBINE_ENTRIES];
  logic [15:0]                 entry_mask [COMBINE_ENTRIES];
  logic [1:0]                  entry_row [COMBINE_ENTRIES];
  logic                        entry_through [COMBINE_ENTRIES];
  logic [COMBINE_ENTRIES-1:0]  entry_open;
  logic [COMBINE_ENTRIES-1:0]  entry_busy;

  // cycle 5
  logic [BLOCK_ADDR_BITS-1:0]  quad_addr;
  logic [3:0]                  dword_set;
  logic [3:0]                  dword_whole;
  logic [3:0]                  dword_lone;
  logic [COMBINE_ENTRIES-1:0]  match;
  logic                        same_as_ahead;

  // cycle 6 register
  logic                        stage6_clk;
  logic [BLOCK_ADDR_BITS-1:0]  stage6_addr;
  logic [1:0]                  stage6_row;
  logic [QUAD_BITS-1:0]        stage6_data;
  logic [QUAD_BE_BITS-1:0]     stage6_be;
  logic                        stage6_through;
  logic [15:0]                 stage6_mask;
  logic [15:0]                 stage6_conflict;
  logic [1:0]                  stage6_half;
  logic [COMBINE_ENTRIES-1:0]  stage6_match;
  logic                        stage6_same_ahead;

  // cycle 6 decision
  logic                        bypass;
  logic [COMBINE_ENTRIES-1:0]  ahead_entry;
  logic [COMBINE_ENTRIES-1:0]  target;
  logic                        hit;
  logic [15:0]                 old_mask;
  logic [ENTRY_BITS-1:0]       target_index;
  logic                        conflict;
  logic                        full;
  logic                        allocate;
  logic                        merge;
  logic                        close_target;
  logic                        alloc_bank;
  logic [BANK_BITS-1:0]        alloc_index;
  logic [ENTRY_BITS-1:0]       alloc_entry;
  logic                        allocate_ready;
  logic                        last_bank;

  // bank bookkeeping
  logic [1:0]                  candidate_valid;
  logic [1:0][BANK_BITS-1:0]   candidate_index;
  logic [1:0]                  age_valid;
  logic [1:0][BANK_BITS-1:0]   age_head;
  logic [1:0]                  bank_crowded;
  logic                        removal_valid;
  logic [ENTRY_BITS-1:0]       removal_entry;

  // room and fence closes, chosen a cycle ahead
  logic [1:0]                  background_want;
  logic                        background_choose;
  logic                        background_choice;
  logic                        background_turn;
  logic                        background_fire;
  logic                        background_bank;
  logic [ENTRY_BITS-1:0]       background_entry;
  logic [COMBINE_ENTRIES-1:0]  background_vector;
  logic                        background_live;
  logic                        next_through;

  // closes of this cycle, registered for the eviction
  logic [1:0]                  close_now;
  logic [1:0][ENTRY_BITS-1:0]  close_now_entry;
  logic [1:0]                  freed;
  logic [COUNT_BITS-1:0]       free_in;
  logic [COUNT_BITS-1:0]       free_taken;

  // cycle 7 register
  logic                        stage7_clk;
  logic [ENTRY_BITS-1:0]       stage7_entry;
  logic                        stage7_open;
  logic [1:0]                  stage7_row;
  logic [1:0]                  stage7_half;

  // cycle 5: quad shape
  // A quad is whole when each dword has all of its byte enables or none. A whole quad
  // that sets one dword of a pair conflicts with the other dword of that pair.
  assign quad_addr = {quad_pfn, quad_offset[11:2]};

  for (genvar d = 0; d < 4; d++) begin : g_dword
    assign dword_set[d] = |quad_be[4*d +: 4];
    assign dword_whole[d] = &quad_be[4*d +: 4] || !dword_set[d];
    assign dword_lone[d] = dword_set[d ^ 1] && !dword_set[d];
  end

  // cycle 5: address match
  for (genvar e = 0; e < COMBINE_ENTRIES; e++) begin : g_match
    assign match[e] = entry_open[e] && entry_addr[e] == quad_addr;
  end

  assign same_as_ahead = stage6_valid && stage6_addr == quad_addr;

  // cycle 6 register
  rop_clock_gate u_stage6_gate (
    .clk(clk),
    .enable(quad_valid),
    .scan_en(scan_en),
    .gated_clk(stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_addr <= quad_addr;
    stage6_row <= quad_offset[1:0];
    stage6_data <= quad_data;
    stage6_be <= quad_be;
    stage6_through <= !(&dword_whole);
    stage6_mask <= 16'(dword_set) << (4 * quad_offset[1:0]);
    stage6_conflict <= 16'(dword_lone) << (4 * quad_offset[1:0]);
    stage6_half <= {|quad_be[15:8], |quad_be[7:0]};
    stage6_match <= match;
    stage6_same_ahead <= same_as_ahead;
  end

  // cycle 6: effective match
  // The quad ahead may have allocated this block in its cycle 6, after our match, so
  // its new entry is added here. Entries closed by the quad ahead have dropped out of
  // entry_open, and the entry that a room or fence close takes in this cycle is
  // removed as well, so the quad then allocates a new entry.
  assign bypass = stage6_same_ahead && stage7_valid && stage7_open;

  always_comb begin
    for (int e = 0; e < COMBINE_ENTRIES; e++) begin
      ahead_entry[e] = bypass && stage7_entry == ENTRY_BITS'(e);
    end
  end

  assign target = (stage6_match | ahead_entry) & entry_open & ~background_vector;
  assign hit = |target;

  always_comb begin
    old_mask = '0;
    target_index = '0;
    for (int e = 0; e < COMBINE_ENTRIES; e++) begin
      if (target[e]) begin
        old_mask = old_mask | entry_mask[e];
        target_index = target_index | ENTRY_BITS'(e);
      end
    end
  end

  // cycle 6: merge or allocate
  assign conflict = |(old_mask & stage6_conflict);
  assign full = &(old_mask | stage6_mask);
  assign allocate = stage6_valid && (stage6_through || !hit || conflict);
  assign merge = stage6_valid && !stage6_through && hit && !conflict;
  assign close_target = stage6_valid && hit && (stage6_through || conflict || full);

  // The bank opposite to the last allocation is used when it has a free entry.
  assign alloc_bank = candidate_valid[!last_bank] ? !last_bank : last_bank;
  assign alloc_index = candidate_index[alloc_bank];
  assign alloc_entry = {alloc_index, alloc_bank};

  // The free entry held ready for the next allocation loads the address of every valid
  // quad in cycle 6, whether the quad allocates or not. Nothing reads a free entry's
  // address, row or through flag until an allocation has written all three, so a load
  // that no allocation follows is lost, and the address gate's enable comes from
  // registers instead of from the match and conflict decision.
  assign allocate_ready = stage6_valid && candidate_valid[alloc_bank];

  // room and fence closes
  // A bank closes its oldest open entry when fewer than two of its entries are not
  // open, so an allocation finds a free entry without waiting for an eviction. The
  // entry is chosen one cycle before its close, which keeps the age and count compares
  // out of the cycle-6 decision. A bank with a close in flight is not chosen again, and
  // no close is chosen for a cycle that has a write-through quad in cycle 6, which
  // keeps the closes of one cycle to two.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      background_want[b] = age_valid[b]
                           && !(background_fire && background_bank == 1'(b))
                           && !(removal_valid && removal_entry == {age_head[b], 1'(b)})
                           && (fence_close || bank_crowded[b]);
    end
  end

  assign next_through = quad_valid && !(&dword_whole);
  assign background_choose = |background_want && !next_through;
  assign background_choice = (&background_want) ? background_turn : background_want[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      background_fire <= 1'b0;
      background_turn <= 1'b0;
    end else begin
      background_fire <= background_choose;
      if (background_choose && &background_want) begin
        background_turn <= !background_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    background_bank <= background_choice;
    background_entry <= {age_head[background_choice], background_choice};
  end

  always_comb begin
    for (int e = 0; e < COMBINE_ENTRIES; e++) begin
      background_vector[e] = background_fire && background_entry == ENTRY_BITS'(e);
    end
  end

  // A quad can close the chosen entry in the cycle it is chosen, so the close goes
  // ahead only while the entry is still open.
  assign background_live = |(background_vector & entry_open);

  // close order: room or fence close, then the matched entry, then a write-through block
  always_comb begin
    close_now[0] = background_live || close_target || (allocate && stage6_through);
    close_now[1] = (background_live && (close_target || (allocate && stage6_through)))
                   || (close_target && allocate && stage6_through);
    close_now_entry[0] = background_live ? background_entry : close_target ? target_index : alloc_entry;
    close_now_entry[1] = (background_live && close_target) ? target_index : alloc_entry;
  end

  // Closes reach the eviction one cycle later. The last SRAM write of a closed entry is
  // in that cycle at the latest, so no selection is lost.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_valid <= '0;
    end else begin
      close_valid <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    close_entry <= close_now_entry;
  end

  // entries
  for (genvar e = 0; e < COMBINE_ENTRIES; e++) begin : g_entry
    logic                       allocate_here;
    logic                       load_here;
    logic                       merge_ready_here;
    logic                       close_here;
    logic                       free_here;
    logic                       addr_clk;
    logic                       mask_clk;
    logic [BLOCK_ADDR_BITS-1:0] addr;
    logic [1:0]                 row;
    logic                       through;
    logic [15:0]                mask;

    assign allocate_here = allocate && alloc_entry == ENTRY_BITS'(e);
    assign load_here = allocate_ready && alloc_entry == ENTRY_BITS'(e);
    assign close_here = (close_target && target[e]) || background_vector[e];
    assign free_here = free_valid[e % 2] && free_index[e % 2] == BANK_BITS'(e / 2);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_open[e] <= 1'b0;
        entry_busy[e] <= 1'b0;
      end else if (allocate_here) begin
        entry_open[e] <= !stage6_through;
        entry_busy[e] <= 1'b1;
      end else begin
        if (close_here) begin
          entry_open[e] <= 1'b0;
        end
        if (free_here) begin
          entry_busy[e] <= 1'b0;
        end
      end
    end

    // block address and shape, loaded while the entry is free and held ready, and
    // kept from its allocation on
    rop_clock_gate u_addr_gate (
      .clk(clk),
      .enable(load_here),
      .scan_en(scan_en),
      .gated_clk(addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr <= stage6_addr;
      row <= stage6_row;
      through <= stage6_through;
    end

    // A write-through entry keeps its quad's byte enables in the mask field. The mask
    // gate opens for the free entry held ready, as the address gate does, and for a
    // target entry of a quad that can merge; the conflict test, which decides between
    // a merge and a close, selects the mask's new value instead of opening the gate.
    assign merge_ready_here = stage6_valid && !stage6_through && target[e];

    rop_clock_gate u_mask_gate (
      .clk(clk),
      .enable(load_here || merge_ready_here),
      .scan_en(scan_en),
      .gated_clk(mask_clk)
    );

    // A merge always has this entry as its target and an allocation never does, so the
    // target bit selects the new mask without waiting for the decision. A target entry
    // whose quad conflicts is closed and keeps its mask.
    always_ff @(posedge mask_clk) begin
      if (target[e]) begin
        mask <= conflict ? mask : mask | stage6_mask;
      end else begin
        mask <= stage6_through ? stage6_be : stage6_mask;
      end
    end

    assign entry_addr[e] = addr;
    assign entry_row[e] = row;
    assign entry_through[e] = through;
    assign entry_mask[e] = mask;
  end

  // free entries and allocation order, one set a bank
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [BANK_ENTRIES-1:0] bank_busy;
    logic                    allocate_bank;

    for (genvar i = 0; i < BANK_ENTRIES; i++) begin : g_slot
      assign bank_busy[i] = entry_busy[2*i + b];
    end

    assign allocate_bank = allocate && alloc_bank == 1'(b);

    rop_combine_free #(
      .SLOTS(BANK_ENTRIES),
      .INDEX_BITS(BANK_BITS)
    ) u_free (
      .clk(clk),
      .reset_n(reset_n),
      .busy(bank_busy),
      .take(allocate_bank),
      .candidate_valid(candidate_valid[b]),
      .candidate_index(candidate_index[b])
    );

    // A closed matched entry leaves the age order one cycle later, which keeps the
    // search for it out of the cycle-6 path.
    rop_combine_age #(
      .SLOTS(BANK_ENTRIES),
      .INDEX_BITS(BANK_BITS)
    ) u_age (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .append_ready(allocate_ready && alloc_bank == 1'(b) && !stage6_through),
      .append_valid(allocate_bank && !stage6_through),
      .append_index(alloc_index),
      .remove_head(background_live && background_bank == 1'(b)),
      .remove_valid(removal_valid && removal_entry[0] == 1'(b)),
      .remove_index(removal_entry[ENTRY_BITS-1:1]),
      .head_valid(age_valid[b]),
      .head_index(age_head[b])
    );

    // A bank is crowded when at most one of its entries is not open. The open flags
    // are counted in groups of four, which keeps the test shallow.
    always_comb begin
      logic [4*BANK_GROUPS-1:0] not_open;
      logic [BANK_GROUPS-1:0]   group_any;
      logic                     several;

      not_open = '0;
      for (int i = 0; i < BANK_ENTRIES; i++) begin
        not_open[i] = !entry_open[2*i + b];
      end
      several = 1'b0;
      for (int g = 0; g < BANK_GROUPS; g++) begin
        group_any[g] = |not_open[4*g +: 4];
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            if (j > i) begin
              several = several || (not_open[4*g + i] && not_open[4*g + j]);
            end
          end
        end
      end
      for (int g = 0; g < BANK_GROUPS; g++) begin
        for (int h = 0; h < BANK_GROUPS; h++) begin
          if (h > g) begin
            several = several || (group_any[g] && group_any[h]);
          end
        end
      end
      bank_crowded[b] = !several;
    end

    // block details for the eviction
    assign meta_addr[b] = entry_addr[{meta_index[b], 1'(b)}];
    assign meta_mask[b] = entry_mask[{meta_index[b], 1'(b)}];
    assign meta_row[b] = entry_row[{meta_index[b], 1'(b)}];
    assign meta_through[b] = entry_through[{meta_index[b], 1'(b)}];
  end

  // free entries over both banks
  // Released entries are counted one cycle late, which only delays an issue, and the
  // late allocation selects between two sums formed from registers.
  assign free_in = free_total + COUNT_BITS'(freed[0]) + COUNT_BITS'(freed[1]);
  assign free_taken = free_in - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freed <= '0;
      free_total <= COUNT_BITS'(COMBINE_ENTRIES);
    end else begin
      freed <= free_valid;
      free_total <= allocate ? free_taken : free_in;
    end
  end

  assign all_free = free_total == COUNT_BITS'(COMBINE_ENTRIES);

  // allocation and close state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_bank <= 1'b1;
      removal_valid <= 1'b0;
    end else begin
      if (allocate) begin
        last_bank <= alloc_bank;
      end
      removal_valid <= close_target;
    end
  end

  always_ff @(posedge clk) begin
    removal_entry <= target_index;
  end

  // cycle 7 register
  rop_clock_gate u_stage7_gate (
    .clk(clk),
    .enable(stage6_valid),
    .scan_en(scan_en),
    .gated_clk(stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_entry <= allocate ? alloc_entry : target_index;
    stage7_row <= stage6_row;
    stage7_half <= stage6_half;
    write_data <= stage6_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage7_open <= 1'b0;
      ev_merge <= 1'b0;
    end else begin
      stage6_valid <= quad_valid;
      stage7_valid <= stage6_valid;
      stage7_open <= allocate && !stage6_through;
      ev_merge <= stage7_valid;
    end
  end

  // combine SRAM write
  assign write_valid = stage7_valid;
  assign write_bank = stage7_entry[0];
  assign write_addr = 7'({stage7_entry[ENTRY_BITS-1:1], stage7_row});
  assign write_half = stage7_half;

  // checks
  // From an unknown start the registered reset can read as released before it has
  // ever been low, so the checks wait until reset has acted once.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!allocate || candidate_valid[alloc_bank]);
      assert (!allocate || allocate_ready);
      assert (!allocate_ready || !entry_busy[alloc_entry]);
      assert (!(close_now[1] && close_now_entry[0] == close_now_entry[1]));
    end
  end

endmodule
