// Reference model of rop_write, used by the testbench as its scoreboard
package rop_model_pkg;

  import rop_pkg::*;

  typedef enum int {
    OUTCOME_MERGE,
    OUTCOME_UNMAPPED,
    OUTCOME_FILL_ERROR,
    OUTCOME_RANGE,
    OUTCOME_EMPTY,
    OUTCOME_HELD
  } outcome_e;

  // register offsets
  localparam bit [11:0] REG_VERSION          = 12'h000;
  localparam bit [11:0] REG_STATUS           = 12'h004;
  localparam bit [11:0] REG_FENCE            = 12'h008;
  localparam bit [11:0] REG_FILL_ERROR_ADDR  = 12'h00C;
  localparam bit [11:0] REG_FILL_ERROR_CLEAR = 12'h010;
  localparam bit [11:0] REG_FENCE_COUNT      = 12'h014;
  localparam bit [11:0] REG_RANGE_DROPS      = 12'h020;
  localparam bit [11:0] REG_UNMAPPED_DROPS   = 12'h024;
  localparam bit [11:0] REG_FILL_ERROR_DROPS = 12'h028;
  localparam bit [11:0] REG_BLOCKS_WRITTEN   = 12'h02C;
  localparam bit [11:0] REG_SURFACE          = 12'h100;

  localparam bit [31:0] VERSION_VALUE = 32'h0001_0000;

  // STATUS bits
  localparam int STATUS_INIT_BUSY  = 0;
  localparam int STATUS_FENCE_BUSY = 1;
  localparam int STATUS_FENCE_HELD = 2;
  localparam int STATUS_FENCE_QUEUED = 3;
  localparam int STATUS_FILL_ERROR = 4;

  // FENCE bits
  localparam bit [31:0] FENCE_START   = 32'h1;
  localparam bit [31:0] FENCE_HOLD    = 32'h2;
  localparam bit [31:0] FENCE_RELEASE = 32'h4;

  typedef struct packed {
    bit        valid;
    bit [27:0] first;
    bit [27:0] last;
    bit [23:0] table_base;
    bit [23:0] bitmap_base;
  } descriptor_t;

  // A quad as offered by a driver and, once transferred, as the model tracks it
  class rop_quad;
    // stimulus
    bit [127:0] data;
    bit [15:0]  be;
    bit [43:0]  addr;
    bit [3:0]   surface;
    int         gap;
    bit         measure;
    bit         expect_fill_error;

    // A quad that waits for a fill when a fence starts is looked up again after the fence, so
    // the model translates it at its merge or drop event instead of at the transfer.
    bit         lookup_after_fence;

    // filled in when the quad is first offered, from the model's caught_up
    longint      offered_after[SLICES];

    // filled in at the transfer
    bit          accepted;
    int unsigned serial;
    int          port;
    longint      cycle;
    outcome_e    outcome;
    int          slice;
    bit [17:0]   rel_tile;
    bit [29:0]   block;
    int          row;
    bit          whole;
    bit [15:0]   dwords;
    longint      order_mark;

    // set when a block may or may not have held this quad, its dwords being overwritten
    bit          optional;

    // cycle of its merge or drop event
    longint      event_cycle;
  endclass

  class rop_block_state;
    rop_quad pending[$];
    int      blocks_out;
  endclass

  // A block as it left on an east port, in the order of the last beats
  typedef struct {
    bit [29:0]  addr;
    int         port;
    int         slice;
    longint     cycle;
    bit [63:0]  be;
    bit [511:0] data;
  } departure_t;

  typedef struct packed {
    bit [511:0] data;
    bit [63:0]  be;
    bit [15:0]  dwords;
    int         count;
    bit         through;
  } merge_state_t;

  // Sparse physical memory in 16-byte lines
  class rop_memory;
    bit [127:0] line[bit [31:0]];

    function bit [127:0] read_line(bit [35:0] pa);
      bit [31:0] key = pa[35:4];
      if (line.exists(key)) begin
        return line[key];
      end
      return '0;
    endfunction

    function void write_line(bit [35:0] pa, bit [127:0] data, bit [15:0] be);
      bit [31:0]  key = pa[35:4];
      bit [127:0] value = read_line(pa);
      for (int i = 0; i < 16; i++) begin
        if (be[i]) begin
          value[8*i +: 8] = data[8*i +: 8];
        end
      end
      line[key] = value;
    endfunction

    function bit [31:0] read_word(bit [35:0] pa);
      bit [127:0] value = read_line(pa);
      return value[32*pa[3:2] +: 32];
    endfunction

    function void write_word(bit [35:0] pa, bit [31:0] word);
      bit [127:0] data = '0;
      data[32*pa[3:2] +: 32] = word;
      write_line(pa, data, 16'hF << (4 * pa[3:2]));
    endfunction

    function bit read_bit(bit [35:0] pa, int index);
      bit [127:0] value = read_line(pa);
      return value[8*pa[3:0] + index];
    endfunction

    function void write_bit(bit [35:0] pa, int index, bit value);
      bit [127:0] data = read_line(pa);
      data[8*pa[3:0] + index] = value;
      line[pa[35:4]] = data;
    endfunction

    function bit [511:0] read_block(bit [29:0] block);
      bit [511:0] data;
      for (int r = 0; r < 4; r++) begin
        data[128*r +: 128] = read_line({block, r[1:0], 4'h0});
      end
      return data;
    endfunction
  endclass

  class rop_model;
    rop_memory   memory;
    rop_memory   image;
    descriptor_t descriptor[SURFACES];
    longint      cycle;
    int          errors;
    int          error_limit = 20;
    string       section = "setup";

    // counters and status the registers report
    bit [31:0] range_drops;
    bit [31:0] unmapped_drops;
    bit [31:0] fill_error_drops;
    bit [31:0] blocks_written;
    bit [31:0] fence_count;
    bit        fill_error;
    bit [31:0] fill_error_addr;

    // in flight
    rop_block_state blocks[bit [29:0]];
    rop_quad        slice_queue[SLICES][$];
    departure_t     departures[$];

    // Every quad of a slice with a handshake cycle below caught_up has had its merge or drop
    // event, so a quad offered later is applied after all of them.
    longint         caught_up[SLICES];
    longint         evict_select[SLICES][$];
    int unsigned    serial;

    // descriptors seen since the last core reset, for the fill address check
    descriptor_t    history[$];

    // tiles whose mapping software is changing, and physical tiles retired by a fence
    bit             flux[bit [21:0]];
    bit [19:0]      flux_old_pfn[bit [21:0]];
    longint         retired_pfn[bit [19:0]];

    // The first tile key translated to each physical tile since the last fence. Keys of two
    // slices on one PFN are an error of the stimulus, because their blocks may leave in
    // either order. The run +test=alias_illegal, kept out of the regular list, gives
    //   BENCH FAIL cycle 714, section alias_illegal: bench: tile 5 of surface 0 (slice 0) and
    //   tile 5 of surface 1 (slice 1) map to PFN 668f0 in one fence epoch
    bit [21:0]      alias_key[bit [19:0]];

    // a block whose quads and beats are printed, for triage
    bit        trace_on;
    bit [29:0] trace_block;
    longint    trace_from = -1;
    longint    trace_to = -1;

    // measurements
    bit     measure_evict;
    int     merge_latency_max;
    int     merge_latency_count;
    int     evict_latency_max;
    int     evict_latency_count;
    int     drop_latency_max;
    longint quads_accepted;
    longint blocks_seen;

    function new(rop_memory memory);
      this.memory = memory;
      image = new();
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("BENCH FAIL cycle %0d, section %s: %s", cycle, section, message);
      end
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // Core reset: everything in flight is lost, and the memory keeps what the fabric took
    function void reset();
      foreach (descriptor[s]) begin
        descriptor[s] = '0;
      end
      range_drops = 0;
      unmapped_drops = 0;
      fill_error_drops = 0;
      blocks_written = 0;
      fence_count = 0;
      fill_error = 0;
      fill_error_addr = 0;
      blocks.delete();
      departures.delete();
      foreach (slice_queue[s]) begin
        slice_queue[s].delete();
        evict_select[s].delete();
        caught_up[s] = 0;
      end
      history.delete();
      flux.delete();
      flux_old_pfn.delete();
      alias_key.delete();
      image.line.delete();
    endfunction

    // Address decoding

    function bit [21:0] tile_key(bit [3:0] surface, bit [17:0] rel_tile);
      return {surface, rel_tile};
    endfunction

    function int slice_of(bit [3:0] surface, bit [17:0] rel_tile);
      bit [21:0] key = tile_key(surface, rel_tile);
      bit even = 0;
      bit odd = 0;
      for (int i = 0; i < 22; i += 2) begin
        even ^= key[i];
        odd ^= key[i+1];
      end
      return {odd, even};
    endfunction

    function bit in_range(bit [3:0] surface, bit [27:0] tile, output bit [17:0] rel_tile);
      descriptor_t known = descriptor[surface];
      bit [27:0] offset;
      rel_tile = '0;
      if (!known.valid || tile < known.first || tile > known.last) begin
        return 0;
      end
      offset = tile - known.first;
      if (offset >= 28'h40000) begin
        return 0;
      end
      rel_tile = offset[17:0];
      return 1;
    endfunction

    function bit [35:0] table_entry_addr(bit [3:0] surface, bit [17:0] rel_tile);
      return {descriptor[surface].table_base, 12'h000} + 36'(rel_tile) * 4;
    endfunction

    function bit [35:0] bitmap_byte_addr(bit [3:0] surface, bit [17:0] rel_tile);
      return {descriptor[surface].bitmap_base, 12'h000} + 36'(rel_tile >> 3);
    endfunction

    // Translation against the memory as it is now
    function bit translate(bit [3:0] surface, bit [17:0] rel_tile, output bit [19:0] pfn);
      bit [31:0] entry;
      bit        resident;
      resident = memory.read_bit(bitmap_byte_addr(surface, rel_tile), int'(rel_tile[2:0]));
      entry = memory.read_word(table_entry_addr(surface, rel_tile));
      pfn = entry[19:0];
      return resident && entry[31];
    endfunction

    // Registers

    function void write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [31:0] mask;
      for (int i = 0; i < 4; i++) begin
        mask[8*i +: 8] = {8{strb[i]}};
      end

      if (addr >= REG_SURFACE && addr < REG_SURFACE + 12'h100) begin
        int s = (addr - REG_SURFACE) >> 4;
        descriptor_t known = descriptor[s];
        bit [31:0] value = read_register(addr);
        value = (value & ~mask) | (data & mask);
        case (addr[3:0])
          4'h0: begin
            known.valid = value[31];
            known.first = value[27:0];
          end
          4'h4: known.last = value[27:0];
          4'h8: known.table_base = value[23:0];
          4'hC: known.bitmap_base = value[23:0];
          default: ;
        endcase
        descriptor[s] = known;
        history.push_back(known);
        return;
      end

      if (strb == 4'h0) begin
        return;
      end
      case (addr)
        REG_FILL_ERROR_CLEAR: begin
          fill_error = 0;
          fill_error_addr = 0;
        end
        REG_RANGE_DROPS: range_drops = 0;
        REG_UNMAPPED_DROPS: unmapped_drops = 0;
        REG_FILL_ERROR_DROPS: fill_error_drops = 0;
        REG_BLOCKS_WRITTEN: blocks_written = 0;
        default: ;
      endcase
    endfunction

    // Expected value of a register; STATUS is left to the tests
    function bit [31:0] read_register(bit [11:0] addr);
      if (addr >= REG_SURFACE && addr < REG_SURFACE + 12'h100) begin
        descriptor_t known = descriptor[(addr - REG_SURFACE) >> 4];
        case (addr[3:0])
          4'h0: return {known.valid, 3'b000, known.first};
          4'h4: return {4'h0, known.last};
          4'h8: return {8'h00, known.table_base};
          4'hC: return {8'h00, known.bitmap_base};
          default: return 0;
        endcase
      end
      case (addr)
        REG_VERSION: return VERSION_VALUE;
        REG_STATUS: return {27'h0, fill_error, 4'h0};
        REG_FILL_ERROR_ADDR: return fill_error_addr;
        REG_FENCE_COUNT: return fence_count;
        REG_RANGE_DROPS: return range_drops;
        REG_UNMAPPED_DROPS: return unmapped_drops;
        REG_FILL_ERROR_DROPS: return fill_error_drops;
        REG_BLOCKS_WRITTEN: return blocks_written;
        default: return 0;
      endcase
    endfunction

    // Quads

    function bit quad_whole(bit [15:0] be);
      for (int d = 0; d < 4; d++) begin
        if (be[4*d +: 4] != 4'h0 && be[4*d +: 4] != 4'hF) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void accept(rop_quad q, int port, longint handshake_cycle);
      q.accepted = 1;
      q.serial = serial++;
      q.port = port;
      q.cycle = handshake_cycle;
      q.row = q.addr[5:4];
      q.whole = quad_whole(q.be);
      q.dwords = '0;
      for (int d = 0; d < 4; d++) begin
        if (q.be[4*d +: 4] == 4'hF) begin
          q.dwords[4*q.row + d] = 1'b1;
        end
      end
      q.slice = -1;
      quads_accepted++;

      if (q.be == 16'h0) begin
        q.outcome = OUTCOME_EMPTY;
        if (!in_range(q.surface, q.addr[43:16], q.rel_tile)) begin
          fail($sformatf("bench: quad %0d has no byte enable and is out of range, a case the tests must not send", q.serial));
        end
        return;
      end

      if (!in_range(q.surface, q.addr[43:16], q.rel_tile)) begin
        q.outcome = OUTCOME_RANGE;
        range_drops++;
        return;
      end

      q.slice = slice_of(q.surface, q.rel_tile);
      q.order_mark = q.offered_after[q.slice];
      if (flux.exists(tile_key(q.surface, q.rel_tile))) begin
        fail($sformatf("bench: quad %0d goes to tile %0d of surface %0d while its mapping changes",
                       q.serial, q.rel_tile, q.surface));
      end
      slice_queue[q.slice].push_back(q);

      if (q.lookup_after_fence) begin
        q.outcome = OUTCOME_HELD;
        return;
      end
      look_up(q);
    endfunction

    // Translation of an accepted quad, and its place among the quads of its block
    function void look_up(rop_quad q);
      bit [19:0] pfn;
      rop_block_state entry;
      bit        window = q.cycle >= trace_from && q.cycle <= trace_to;

      if (q.expect_fill_error) begin
        q.outcome = OUTCOME_FILL_ERROR;
        fill_error_drops++;
      end else if (translate(q.surface, q.rel_tile, pfn)) begin
        q.outcome = OUTCOME_MERGE;
        q.block = {pfn, q.addr[15:6]};
        check_alias(q, pfn);
      end else begin
        q.outcome = OUTCOME_UNMAPPED;
        unmapped_drops++;
      end

      if (window) begin
        note($sformatf("trace: quad %0d from port %0d, handshake cycle %0d, surface %0d, addr %h, slice %0d, %s block %h row %0d be %h",
                       q.serial, q.port, q.cycle, q.surface, q.addr, q.slice, q.outcome.name(), q.block, q.row, q.be));
      end
      if (q.outcome != OUTCOME_MERGE) begin
        return;
      end

      if (!blocks.exists(q.block)) begin
        entry = new();
        blocks[q.block] = entry;
        for (int r = 0; r < 4; r++) begin
          bit [35:0] pa = {q.block, r[1:0], 4'h0};
          image.line[pa[35:4]] = memory.read_line(pa);
        end
      end
      entry = blocks[q.block];
      entry.pending.push_back(q);
      if (trace_on && q.block == trace_block) begin
        note($sformatf("trace: quad %0d from port %0d, handshake cycle %0d, surface %0d, addr %h, slice %0d, row %0d, be %h, data %h",
                       q.serial, q.port, q.cycle, q.surface, q.addr, q.slice, q.row, q.be, q.data));
      end
    endfunction

    function void check_alias(rop_quad q, bit [19:0] pfn);
      bit [21:0] key = tile_key(q.surface, q.rel_tile);
      bit [21:0] first;
      if (!alias_key.exists(pfn)) begin
        alias_key[pfn] = key;
        return;
      end
      first = alias_key[pfn];
      if (slice_of(first[21:18], first[17:0]) != q.slice) begin
        fail($sformatf("bench: tile %0d of surface %0d (slice %0d) and tile %0d of surface %0d (slice %0d) map to PFN %h in one fence epoch",
                       first[17:0], first[21:18], slice_of(first[21:18], first[17:0]), q.rel_tile, q.surface, q.slice, pfn));
      end
    endfunction

    // Performance events

    function void update_caught_up(longint now);
      foreach (slice_queue[s]) begin
        caught_up[s] = slice_queue[s].size() == 0 ? now : slice_queue[s][0].cycle;
      end
    endfunction

    function void perf_merge(int s, longint event_cycle);
      foreach (slice_queue[s][i]) begin
        rop_quad q = slice_queue[s][i];
        if (q.outcome == OUTCOME_HELD) begin
          look_up(q);
        end
        if (q.outcome == OUTCOME_MERGE) begin
          int latency = int'(event_cycle - q.cycle) - 3;
          q.event_cycle = event_cycle;
          if (q.measure) begin
            merge_latency_count++;
            if (latency > merge_latency_max) begin
              merge_latency_max = latency;
            end
          end
          slice_queue[s].delete(i);
          return;
        end
      end
      fail($sformatf("perf_merge[%0d] with no quad of that slice waiting to merge", s));
    endfunction

    function void perf_drop(int s, longint event_cycle);
      foreach (slice_queue[s][i]) begin
        rop_quad q = slice_queue[s][i];
        if (q.outcome == OUTCOME_HELD) begin
          look_up(q);
        end
        if (q.outcome == OUTCOME_UNMAPPED || q.outcome == OUTCOME_FILL_ERROR) begin
          int latency = int'(event_cycle - q.cycle) - 3;
          q.event_cycle = event_cycle;
          if (q.measure && latency > drop_latency_max) begin
            drop_latency_max = latency;
          end
          slice_queue[s].delete(i);
          return;
        end
      end
      fail($sformatf("perf_drop[%0d] with no quad of that slice expected to drop", s));
    endfunction

    function void perf_evict(int s, longint event_cycle);
      evict_select[s].push_back(event_cycle - 2);
    endfunction

    // Merge rules

    function bit can_add(merge_state_t state, rop_quad q);
      if (state.count == 0) begin
        return 1;
      end
      if (state.through || !q.whole || state.dwords == 16'hFFFF) begin
        return 0;
      end
      for (int pair = 0; pair < 2; pair++) begin
        bit low = q.be[8*pair +: 4] == 4'hF;
        bit high = q.be[8*pair + 4 +: 4] == 4'hF;
        if (low && !high && state.dwords[4*q.row + 2*pair + 1]) begin
          return 0;
        end
        if (high && !low && state.dwords[4*q.row + 2*pair]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function merge_state_t add(merge_state_t state, rop_quad q);
      for (int i = 0; i < 16; i++) begin
        if (q.be[i]) begin
          state.data[128*q.row + 8*i +: 8] = q.data[8*i +: 8];
          state.be[16*q.row + i] = 1'b1;
        end
      end
      for (int d = 0; d < 4; d++) begin
        if (q.be[4*d +: 4] == 4'hF) begin
          state.dwords[4*q.row + d] = 1'b1;
        end
      end
      state.through = state.count == 0 && !q.whole;
      state.count++;
      return state;
    endfunction

    // Slice order: a port's own quads in order, and a quad of another port first only if the
    // later one was offered after the slice had reported the earlier one
    function bit must_precede(rop_quad first, rop_quad later);
      if (first.optional) begin
        return 0;
      end
      if (first.port == later.port) begin
        return first.cycle < later.cycle;
      end
      return first.cycle < later.order_mark;
    endfunction

    // Within a block, the quads that must precede each pending quad, and the final writers
    // that each quad may not follow, as masks over the first 64 pending quads
    longint    search_before[64];
    longint    search_after_final[64];
    bit        search_visited[longint];
    longint    search_goal;

    // Is there an order of the goal set that the merge rules allow?
    function bit search(rop_block_state entry, longint picked, merge_state_t state, int limit);
      if (picked == search_goal) begin
        return 1;
      end
      if (search_visited.exists(picked)) begin
        return 0;
      end
      search_visited[picked] = 1;
      if (state.count > 0 && (state.through || state.dwords == 16'hFFFF)) begin
        return 0;
      end
      for (int i = 0; i < limit; i++) begin
        if (search_goal[i] && !picked[i] && (search_before[i] & search_goal & ~picked) == 0
            && (search_after_final[i] & picked) == 0 && can_add(state, entry.pending[i])) begin
          if (search(entry, picked | (64'h1 << i), add(state, entry.pending[i]), limit)) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function string describe_pending(rop_block_state entry);
      string text = "";
      foreach (entry.pending[i]) begin
        if (i < 6) begin
          text = {text, $sformatf(" [quad %0d port %0d cycle %0d row %0d be %h%s]", entry.pending[i].serial,
                  entry.pending[i].port, entry.pending[i].cycle, entry.pending[i].row, entry.pending[i].be,
                  entry.pending[i].optional ? " optional" : "")};
        end
      end
      return text;
    endfunction

    function string describe_rows(rop_block_state entry, bit [511:0] data, bit [63:0] be);
      string text = "";
      for (int r = 0; r < 4; r++) begin
        string holders = "";
        for (int d = 0; d < 4; d++) begin
          int owner = -1;
          if (be[16*r + 4*d +: 4] == 0) begin
            holders = {holders, " -"};
            continue;
          end
          foreach (entry.pending[i]) begin
            rop_quad q = entry.pending[i];
            if (q.row == r && q.be[4*d +: 4] == be[16*r + 4*d +: 4] && q.data[32*d +: 32] == data[128*r + 32*d +: 32]) begin
              owner = q.serial;
            end
          end
          holders = {holders, owner < 0 ? " ?" : $sformatf(" %0d", owner)};
        end
        text = {text, $sformatf(" row %0d:%s", r, holders)};
      end
      return text;
    endfunction

    function void retire(rop_block_state entry, longint forced, longint possible);
      rop_quad rest[$];
      foreach (entry.pending[i]) begin
        if (i < 64 && forced[i]) begin
          continue;
        end
        if (i < 64 && possible[i]) begin
          entry.pending[i].optional = 1;
        end
        rest.push_back(entry.pending[i]);
      end
      entry.pending = rest;
      entry.blocks_out++;
    endfunction

    function void block_out(int port, bit [29:0] addr, bit [511:0] data, bit [63:0] be, longint last_cycle);
      rop_block_state entry;
      merge_state_t   empty = '0;
      int             s;
      int             limit;
      bit             through = 0;
      longint         forced;
      longint         possible;
      longint         final_writers;
      int             final_of[16];
      bit [15:0]      dwords = '0;

      blocks_written++;
      blocks_seen++;
      departures.push_back('{addr: addr, port: port, slice: -1, cycle: last_cycle, be: be, data: data});
      if (trace_on && addr == trace_block) begin
        note($sformatf("trace: block on wr%0d, be %h, data %h", port, be, data));
      end

      if (retired_pfn.exists(addr[29:10]) && last_cycle > retired_pfn[addr[29:10]]) begin
        fail($sformatf("wr%0d block %h uses a mapping that a completed fence retired", port, addr));
      end
      if (!blocks.exists(addr) || blocks[addr].pending.size() == 0) begin
        fail($sformatf("wr%0d block %h (be %h) matches no accepted quad", port, addr, be));
        return;
      end
      entry = blocks[addr];

      s = entry.pending[0].slice;
      departures[departures.size() - 1].slice = s;
      if (port != (s & 1)) begin
        fail($sformatf("block %h of slice %0d left on wr%0d", addr, s, port));
      end
      if (evict_select[s].size() == 0) begin
        fail($sformatf("block %h of slice %0d left with no perf_evict before it", addr, s));
      end else begin
        longint selected = evict_select[s].pop_front();
        int latency = int'(last_cycle - selected);
        if (measure_evict) begin
          evict_latency_count++;
          if (latency > evict_latency_max) begin
            evict_latency_max = latency;
          end
        end
      end

      for (int i = 0; i < 64; i++) begin
        if (be[4*i +: 4] != 4'h0 && be[4*i +: 4] != 4'hF) begin
          through = 1;
        end
      end
      limit = entry.pending.size() < 64 ? entry.pending.size() : 64;

      if (through) begin
        // a write-through block is exactly one quad, with nothing ahead of it in slice order
        foreach (entry.pending[i]) begin
          rop_quad q = entry.pending[i];
          bit      first = 1;
          if (i >= limit || q.whole || be != 64'(q.be) << (16 * q.row)) begin
            continue;
          end
          for (int b = 0; b < 16; b++) begin
            if (q.be[b] && q.data[8*b +: 8] != data[128*q.row + 8*b +: 8]) begin
              first = 0;
            end
          end
          for (int j = 0; first && j < limit; j++) begin
            if (j != i && must_precede(entry.pending[j], q)) begin
              first = 0;
            end
          end
          if (first) begin
            image.write_line({addr, q.row[1:0], 4'h0}, q.data, q.be);
            retire(entry, 64'h1 << i, 64'h1 << i);
            return;
          end
        end
        fail($sformatf("wr%0d write-through block %h be %h is no pending quad that may leave now:%s",
                       port, addr, be, describe_pending(entry)));
        return;
      end

      // the last writer of each valid dword, known by its value
      final_writers = '0;
      for (int d = 0; d < 16; d++) begin
        final_of[d] = -1;
        if (be[4*d +: 4] == 4'hF) begin
          dwords[d] = 1'b1;
          for (int i = limit - 1; i >= 0; i--) begin
            rop_quad q = entry.pending[i];
            if (q.dwords[d] && q.data[32*(d % 4) +: 32] == data[32*d +: 32]) begin
              final_of[d] = i;
            end
          end
          if (final_of[d] < 0) begin
            fail($sformatf("wr%0d block %h dword %0d holds %h, which no pending quad wrote:%s",
                           port, addr, d, data[32*d +: 32], describe_pending(entry)));
            return;
          end
          final_writers[final_of[d]] = 1'b1;
        end
      end

      // slice order between the pending quads
      for (int i = 0; i < limit; i++) begin
        search_before[i] = 0;
        search_after_final[i] = 0;
        for (int j = 0; j < limit; j++) begin
          if (j != i && must_precede(entry.pending[j], entry.pending[i])) begin
            search_before[i][j] = 1'b1;
          end
        end
        for (int d = 0; d < 16; d++) begin
          if (entry.pending[i].dwords[d] && final_of[d] >= 0 && final_of[d] != i) begin
            search_after_final[i][final_of[d]] = 1'b1;
          end
        end
      end

      // The block holds at least the final writers and every quad that must precede them. A
      // quad's predecessors were all taken before it, so one pass from the back closes the set.
      forced = final_writers;
      for (int i = limit - 1; i >= 0; i--) begin
        if (forced[i]) begin
          forced |= search_before[i];
        end
      end
      for (int i = 0; i < limit; i++) begin
        rop_quad q = entry.pending[i];
        if (forced[i] && (!q.whole || (q.dwords & ~dwords) != 0 || (search_after_final[i] & search_before[i]) != 0)) begin
          fail($sformatf("wr%0d block %h be %h lacks or overwrites quad %0d (port %0d, cycle %0d, row %0d, be %h), which must be in it:%s",
                         port, addr, be, q.serial, q.port, q.cycle, q.row, q.be, describe_pending(entry)));
          if (errors <= error_limit) begin
            $display("  rows of the block by the last pending quad whose bytes they hold: %s", describe_rows(entry, data, be));
          end
          return;
        end
      end

      search_goal = forced;
      search_visited.delete();
      if (!search(entry, 0, empty, limit)) begin
        fail($sformatf("wr%0d block %h be %h is not a legal merge of its pending quads:%s",
                       port, addr, be, describe_pending(entry)));
        if (errors <= error_limit) begin
          $display("  rows of the block by the last pending quad whose bytes they hold: %s", describe_rows(entry, data, be));
        end
        return;
      end

      // other quads that may have come first and been overwritten in this block
      possible = forced;
      for (int i = 0; i < limit; i++) begin
        rop_quad q = entry.pending[i];
        if (!forced[i] && q.whole && (q.dwords & ~dwords) == 0 && (search_before[i] & ~possible) == 0
            && (search_after_final[i] & search_before[i]) == 0) begin
          bit overwritten = 1;
          for (int d = 0; d < 16; d++) begin
            if (q.dwords[d] && must_precede(entry.pending[final_of[d]], q)) begin
              overwritten = 0;
            end
          end
          if (overwritten) begin
            possible[i] = 1'b1;
          end
        end
      end

      for (int r = 0; r < 4; r++) begin
        image.write_line({addr, r[1:0], 4'h0}, data[128*r +: 128], be[16*r +: 16]);
      end
      retire(entry, forced, possible);
    endfunction

    function int blocks_out_of(bit [29:0] block);
      if (!blocks.exists(block)) begin
        return 0;
      end
      return blocks[block].blocks_out;
    endfunction

    // Fill port

    function bit fill_line_legal(bit [3:0] id, bit [35:0] addr);
      if (addr[3:0] != 0 || id >= 8) begin
        return 0;
      end
      foreach (history[i]) begin
        descriptor_t known = history[i];
        bit [35:0] base;
        bit [27:0] span;
        if (!known.valid || known.last < known.first) begin
          continue;
        end
        span = known.last - known.first;
        if (span > 28'h3FFFF) begin
          span = 28'h3FFFF;
        end
        if (id < 4) begin
          base = {known.bitmap_base, 12'h000};
          if (addr >= base && addr <= base + 36'(span >> 7) * 16) begin
            return 1;
          end
        end else begin
          base = {known.table_base, 12'h000};
          if (addr >= base && addr <= base + 36'(span >> 2) * 16) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function void fill_error_seen(bit [35:0] addr);
      if (!fill_error) begin
        fill_error = 1;
        fill_error_addr = addr[35:4];
      end
    endfunction

    // Remapping under a fence

    function void begin_remap(bit [3:0] surface, bit [17:0] rel_tile);
      bit [19:0] pfn;
      bit [21:0] key = tile_key(surface, rel_tile);
      if (translate(surface, rel_tile, pfn)) begin
        flux_old_pfn[key] = pfn;
      end
      flux[key] = 1;
    endfunction

    function void fence_complete(longint done_cycle);
      foreach (flux[key]) begin
        bit [19:0] pfn;
        bit        mapped = translate(key[21:18], key[17:0], pfn);
        if (flux_old_pfn.exists(key) && !(mapped && pfn == flux_old_pfn[key])) begin
          retired_pfn[flux_old_pfn[key]] = done_cycle;
        end
      end
      flux.delete();
      flux_old_pfn.delete();
      alias_key.delete();
    endfunction

    // End of a run: every accepted quad has landed and memory holds what the quads say

    function int pending_quads();
      int count = 0;
      foreach (blocks[b]) begin
        foreach (blocks[b].pending[i]) begin
          count += int'(!blocks[b].pending[i].optional);
        end
      end
      return count;
    endfunction

    function int slice_events_due();
      int count = 0;
      foreach (slice_queue[s]) begin
        count += slice_queue[s].size();
      end
      return count;
    endfunction

    function void report_slices();
      foreach (slice_queue[s]) begin
        if (slice_queue[s].size() != 0) begin
          rop_quad q = slice_queue[s][0];
          $display("  slice %0d: %0d quads waiting, the oldest quad %0d from port %0d, handshake cycle %0d, %s",
                   s, slice_queue[s].size(), q.serial, q.port, q.cycle, q.outcome.name());
        end
      end
    endfunction

    function void report_pending(int limit);
      int shown = 0;
      foreach (blocks[b]) begin
        foreach (blocks[b].pending[i]) begin
          rop_quad q = blocks[b].pending[i];
          if (q.optional) begin
            continue;
          end
          if (shown < limit && errors <= error_limit) begin
            $display("  still pending: quad %0d from port %0d, handshake cycle %0d, block %h row %0d be %h",
                     q.serial, q.port, q.cycle, b, q.row, q.be);
          end
          shown++;
        end
      end
    endfunction

    function void final_check();
      int mismatches = 0;
      foreach (slice_queue[s]) begin
        if (slice_queue[s].size() != 0) begin
          rop_quad q = slice_queue[s][0];
          fail($sformatf("slice %0d still owes %0d perf events (first: quad %0d from port %0d, cycle %0d, outcome %s)",
                         s, slice_queue[s].size(), q.serial, q.port, q.cycle, q.outcome.name()));
        end
        if (evict_select[s].size() != 0) begin
          fail($sformatf("slice %0d reported %0d evictions that sent no block", s, evict_select[s].size()));
        end
      end
      foreach (blocks[b]) begin
        rop_block_state entry = blocks[b];
        bit [511:0] seen = memory.read_block(b);
        bit [511:0] expected = image.read_block(b);
        int         owed = 0;
        foreach (entry.pending[i]) begin
          if (!entry.pending[i].optional) begin
            if (owed == 0) begin
              fail($sformatf("block %h: quad %0d from port %0d, cycle %0d, never left", b,
                             entry.pending[i].serial, entry.pending[i].port, entry.pending[i].cycle));
            end
            owed++;
          end
        end
        for (int i = 0; i < 64; i++) begin
          if (seen[8*i +: 8] != expected[8*i +: 8]) begin
            mismatches++;
            if (mismatches <= 4) begin
              fail($sformatf("memory block %h byte %0d is %h, the model has %h", b, i, seen[8*i +: 8], expected[8*i +: 8]));
            end
          end
        end
      end
      if (mismatches > 0) begin
        fail($sformatf("%0d bytes of memory differ from the model", mismatches));
      end
    endfunction

  endclass

endpackage
