// Directed testbench of rop_slice, driven and checked at the slice's own ports
module rop_slice_tb;

  import rop_pkg::*;

  // The tiles sent all hash to this slice, as the top's crossbar would send them.
  localparam int SLICE = 1;
  localparam real PERIOD_NS = 0.938;
  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int SETTLE_LIMIT = 1000;

  // Clock, cycle count and results

  string  test = "";
  longint cycle = 0;
  int     errors = 0;
  string  first_error = "";

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = !core_clk;
    end
  end

  // Monitors sample at the rising edge with cycle still numbering the cycle that ends
  // there, and drivers change the inputs at the falling edge of the numbered cycle.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 40) begin
      $display("FAIL %s: %s (cycle %0d)", test, message, cycle);
    end
  endfunction

  function automatic void end_run();
    if (errors == 0) begin
      $display("SLICE TEST %s PASS", test);
    end else begin
      $display("SLICE TEST %s FAIL: %0d errors, first: %s", test, errors, first_error);
    end
    $finish;
  endfunction

  initial begin
    @(negedge core_clk);
    #(PERIOD_NS * real'(WATCHDOG_CYCLES));
    fail($sformatf("watchdog: the test did not finish in %0d cycles", WATCHDOG_CYCLES));
    end_run();
  end

  // Design under test

  logic                       in_valid = 1'b0;
  logic [QUAD_BITS-1:0]       in_data = '0;
  logic [QUAD_BE_BITS-1:0]    in_be = '0;
  logic [SURFACE_BITS-1:0]    in_surface = '0;
  logic [REL_TILE_BITS-1:0]   in_tile = '0;
  logic [OFFSET_BITS-1:0]     in_offset = '0;
  logic                       in_credit;
  logic                       miss_valid;
  logic                       miss_kind;
  logic [SURFACE_BITS-1:0]    miss_surface;
  logic [REL_TILE_BITS-1:0]   miss_tile;
  logic                       rsp_valid = 1'b0;
  logic                       rsp_error = 1'b0;
  logic [63:0]                rsp_data = '0;
  logic                       blk_valid;
  logic                       blk_ready = 1'b0;
  logic [BLOCK_ADDR_BITS-1:0] blk_addr;
  logic [BEAT_BITS-1:0]       blk_data;
  logic [BEAT_BE_BITS-1:0]    blk_be;
  logic                       blk_last;
  logic                       fence_req = 1'b0;
  logic                       fence_done;
  logic                       init_done;
  logic                       ev_merge;
  logic                       ev_unmapped;
  logic                       ev_fill_error;
  logic                       ev_evict;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  rop_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_be(in_be),
    .in_surface(in_surface),
    .in_tile(in_tile),
    .in_offset(in_offset),
    .in_credit(in_credit),
    .miss_valid(miss_valid),
    .miss_kind(miss_kind),
    .miss_surface(miss_surface),
    .miss_tile(miss_tile),
    .rsp_valid(rsp_valid),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data),
    .blk_valid(blk_valid),
    .blk_ready(blk_ready),
    .blk_addr(blk_addr),
    .blk_data(blk_data),
    .blk_be(blk_be),
    .blk_last(blk_last),
    .fence_req(fence_req),
    .fence_done(fence_done),
    .init_done(init_done),
    .ev_merge(ev_merge),
    .ev_unmapped(ev_unmapped),
    .ev_fill_error(ev_fill_error),
    .ev_evict(ev_evict),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Stimulus values

  bit [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic int slice_of(bit [3:0] surface, bit [17:0] tile);
    bit [21:0] key = {surface, tile};
    bit        even = 0;
    bit        odd = 0;
    for (int i = 0; i < 22; i += 2) begin
      even ^= key[i];
      odd ^= key[i + 1];
    end
    return int'({odd, even});
  endfunction

  // Tile high << 10 | set << 2 | low, with the low bits chosen for the slice
  function automatic bit [17:0] tile_in_set(bit [3:0] surface, int high, int set);
    for (int low = 0; low < 4; low++) begin
      bit [17:0] tile = 18'(high << 10 | set << 2 | low);
      if (slice_of(surface, tile) == SLICE) begin
        return tile;
      end
    end
    return '0;
  endfunction

  // Tile table and residency bitmap as the top would answer them

  bit [20:0] table_entry [bit [21:0]];
  bit        resident [bit [21:0]];

  function automatic void map_tile(bit [3:0] surface, bit [17:0] tile, bit [19:0] pfn);
    table_entry[{surface, tile}] = {1'b1, pfn};
    resident[{surface, tile}] = 1'b1;
  endfunction

  function automatic bit [19:0] pfn_of(bit [3:0] surface, bit [17:0] tile);
    bit [21:0] key = {surface, tile};
    if (!table_entry.exists(key) || !table_entry[key][20]) begin
      fail($sformatf("bench: tile %h of surface %0d is not mapped", tile, surface));
      return '0;
    end
    return table_entry[key][19:0];
  endfunction

  function automatic bit [63:0] residency_line(bit [3:0] surface, bit [17:0] tile);
    bit [63:0] line = '0;
    for (int i = 0; i < 64; i++) begin
      bit [21:0] key = {surface, tile[17:6], 6'(i)};
      line[i] = resident.exists(key) && resident[key];
    end
    return line;
  endfunction

  // Miss port: every request is logged and answered response_delay cycles after it rose

  typedef struct {
    longint    cycle;
    bit        kind;
    bit [3:0]  surface;
    bit [17:0] tile;
  } miss_t;

  miss_t  miss_log[$];
  bit     miss_open = 0;
  bit     miss_answered = 0;
  longint answer_cycle;
  int     response_delay = 3;

  always @(posedge core_clk) begin
    if (core_rst_n && init_done === 1'b1) begin
      if ($isunknown(miss_valid)) begin
        fail("miss_valid unknown");
      end else if (miss_open) begin
        miss_t open;
        open = miss_log[$];
        if (!miss_valid) begin
          fail("miss_valid fell before its response");
          miss_open = 0;
        end else if (miss_kind != open.kind || miss_surface != open.surface || miss_tile != open.tile) begin
          fail("miss_kind, miss_surface or miss_tile changed while the request waited");
        end
        if (rsp_valid) begin
          miss_open = 0;
        end
      end else if (miss_valid) begin
        miss_t request;
        request.cycle = cycle;
        request.kind = miss_kind;
        request.surface = miss_surface;
        request.tile = miss_tile;
        miss_log.push_back(request);
        miss_open = 1;
        miss_answered = 0;
        answer_cycle = cycle + response_delay;
      end
    end else begin
      miss_open = 0;
    end
  end

  always @(negedge core_clk) begin
    rsp_valid <= 1'b0;
    if (miss_open && !miss_answered && cycle >= answer_cycle) begin
      miss_t open;
      open = miss_log[$];
      miss_answered = 1;
      rsp_valid <= 1'b1;
      rsp_error <= 1'b0;
      if (open.kind == MISS_RESIDENCY) begin
        rsp_data <= residency_line(open.surface, open.tile);
      end else begin
        rsp_data <= table_entry.exists({open.surface, open.tile}) ? {43'd0, table_entry[{open.surface, open.tile}]} : '0;
      end
    end
  end

  function automatic string describe_miss(miss_t request);
    if (request.kind == MISS_RESIDENCY) begin
      return $sformatf("residency tile %h", request.tile);
    end
    return $sformatf("translation tile %h", request.tile);
  endfunction

  function automatic string misses_since(int mark);
    string text = "";
    for (int i = mark; i < miss_log.size(); i++) begin
      if (text != "") begin
        text = {text, ", "};
      end
      text = {text, describe_miss(miss_log[i])};
    end
    return text == "" ? "none" : text;
  endfunction

  // Quad port, credit flow

  class slice_quad;
    bit [3:0]   surface;
    bit [17:0]  tile;
    bit [11:0]  offset;
    bit [127:0] data;
    bit [15:0]  be;
    int         gap;
    longint     sent_cycle = -1;
  endclass

  slice_quad quad_queue[$];
  int        credits = SLICE_CREDITS;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits = SLICE_CREDITS;
    end else if (in_credit === 1'b1) begin
      credits++;
      if (credits > SLICE_CREDITS) begin
        fail("in_credit returned more credits than quads sent");
      end
    end
  end

  always @(negedge core_clk) begin
    slice_quad q;
    q = null;
    if (quad_queue.size() != 0 && core_rst_n) begin
      if (quad_queue[0].gap > 0) begin
        quad_queue[0].gap--;
      end else if (credits > 0) begin
        q = quad_queue.pop_front();
      end
    end
    in_valid <= q != null;
    if (q != null) begin
      credits--;
      q.sent_cycle = cycle;
      in_data <= q.data;
      in_be <= q.be;
      in_surface <= q.surface;
      in_tile <= q.tile;
      in_offset <= q.offset;
    end
  end

  // Blocks expected and seen

  typedef struct {
    bit [63:0]  be;
    bit [511:0] data;
  } block_t;

  block_t    expected [bit [29:0]];
  bit        sink_ready = 1;
  bit        beat_held = 0;
  bit [29:0] held_addr;
  bit [255:0] held_data;
  bit [31:0] held_be;
  int        merges_seen = 0;
  int        blocks_seen = 0;

  function automatic slice_quad make_quad(bit [3:0] surface, bit [17:0] tile, int block, int row, bit [15:0] be,
                                          int gap = 0);
    slice_quad q = new();
    q.surface = surface;
    q.tile = tile;
    q.offset = {10'(block), 2'(row)};
    q.data = {random64(), random64()};
    q.be = be;
    q.gap = gap;
    return q;
  endfunction

  // A quad sent now lands in the block of its tile's present table entry
  function automatic void send(slice_quad q);
    bit [29:0] addr = {pfn_of(q.surface, q.tile), q.offset[11:2]};
    block_t    block;
    int        row = q.offset[1:0];
    if (expected.exists(addr)) begin
      block = expected[addr];
    end else begin
      block.be = '0;
      block.data = '0;
    end
    for (int i = 0; i < 16; i++) begin
      if (q.be[i]) begin
        block.be[16 * row + i] = 1'b1;
        block.data[128 * row + 8 * i +: 8] = q.data[8 * i +: 8];
      end
    end
    expected[addr] = block;
    quad_queue.push_back(q);
  endfunction

  always @(negedge core_clk) begin
    blk_ready <= core_rst_n && sink_ready;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && init_done === 1'b1) begin
      if ($isunknown({blk_valid, fence_done, ev_merge, ev_unmapped, ev_fill_error, ev_evict, in_credit})) begin
        fail("control output unknown");
      end
      merges_seen += int'(ev_merge === 1'b1);
      if (ev_unmapped === 1'b1 || ev_fill_error === 1'b1) begin
        fail("a quad was dropped, every tile sent is resident and mapped");
      end
      if (blk_valid && blk_ready) begin
        if (!beat_held) begin
          if (blk_last) begin
            fail($sformatf("block %h starts with blk_last high", blk_addr));
          end
          beat_held = 1;
          held_addr = blk_addr;
          held_data = blk_data;
          held_be = blk_be;
        end else begin
          beat_held = 0;
          if (!blk_last || blk_addr != held_addr) begin
            fail($sformatf("second beat of block %h has blk_last %b and address %h", held_addr, blk_last, blk_addr));
          end
          block_arrived(held_addr, {blk_data, held_data}, {blk_be, held_be});
        end
      end
    end
  end

  function automatic void block_arrived(bit [29:0] addr, bit [511:0] data, bit [63:0] be);
    bit [511:0] lanes;
    blocks_seen++;
    if (!expected.exists(addr)) begin
      fail($sformatf("block %h (be %h) left, which no quad was sent to", addr, be));
      return;
    end
    for (int i = 0; i < 64; i++) begin
      lanes[8 * i +: 8] = {8{be[i]}};
    end
    if (be != expected[addr].be || (data & lanes) != expected[addr].data) begin
      fail($sformatf("block %h left with be %h, expected %h, or with other data", addr, be, expected[addr].be));
    end
    expected.delete(addr);
  endfunction

  // Waiting

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Every quad sent and its block out, no request open and the block port quiet for a while
  task automatic wait_quiet(string what, int quiet = 12);
    int still = 0;
    for (int waited = 0; still < quiet; waited++) begin
      if (waited == SETTLE_LIMIT) begin
        fail($sformatf("%s: slice not quiet after %0d cycles, %0d quads unsent, %0d blocks due", what, SETTLE_LIMIT,
                       quad_queue.size(), expected.size()));
        return;
      end
      @(negedge core_clk);
      if (quad_queue.size() == 0 && expected.size() == 0 && !miss_open && !blk_valid) begin
        still++;
      end else begin
        still = 0;
      end
    end
  endtask

  function automatic void check_delivered(string what);
    foreach (expected[addr]) begin
      fail($sformatf("%s: block %h (be %h) never left", what, addr, expected[addr].be));
    end
    expected.delete();
  endfunction

  // The misses raised since a mark must be exactly these, in order
  function automatic void check_misses(string what, int mark, miss_t wanted[$]);
    string wanted_text = "";
    bit    same = miss_log.size() - mark == wanted.size();
    foreach (wanted[i]) begin
      if (i != 0) begin
        wanted_text = {wanted_text, ", "};
      end
      wanted_text = {wanted_text, describe_miss(wanted[i])};
      if (same) begin
        miss_t seen = miss_log[mark + i];
        same = seen.kind == wanted[i].kind && seen.surface == wanted[i].surface && seen.tile == wanted[i].tile;
      end
    end
    if (!same) begin
      fail($sformatf("%s: misses raised: %s; expected: %s", what, misses_since(mark),
                     wanted_text == "" ? "none" : wanted_text));
    end
  endfunction

  function automatic miss_t miss_of(bit kind, bit [3:0] surface, bit [17:0] tile);
    miss_t request;
    request.cycle = 0;
    request.kind = kind;
    request.surface = surface;
    request.tile = tile;
    return request;
  endfunction

  // Reset and the clearing walk

  task automatic start_run();
    core_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    for (int waited = 0; init_done !== 1'b1; waited++) begin
      if (waited == 300) begin
        fail("init_done still low 300 cycles after reset");
        end_run();
      end
      @(negedge core_clk);
    end
    wait_cycles(4);
  endtask

  // Translation replacement with a miss compared right behind a hit in its set

  // Write-through quads, so that each leaves as a block of its own
  localparam bit [15:0] THROUGH_BE = 16'h7FFF;

  task automatic lru_step(string what, slice_quad quads[$], miss_t wanted[$]);
    int mark = miss_log.size();
    int merges = merges_seen;
    foreach (quads[i]) begin
      send(quads[i]);
    end
    wait_quiet(what);
    check_misses(what, mark, wanted);
    check_delivered(what);
    if (merges_seen - merges != quads.size()) begin
      fail($sformatf("%s: %0d quads written, expected %0d", what, merges_seen - merges, quads.size()));
    end
  endtask

  // Tiles A, B and C share translation set `set` and differ in tile bits 17:10. Each of
  // them has a residency line of its own. C's line is brought in by C2, a tile of the
  // neighbouring set, so that C misses in the translation cache alone.
  task automatic lru_case(int gap);
    bit [3:0]  surface = 4'd1;
    int        set = 16 * gap + 5;
    bit [17:0] a = tile_in_set(surface, 1, set);
    bit [17:0] b = tile_in_set(surface, 2, set);
    bit [17:0] c = tile_in_set(surface, 3, set);
    bit [17:0] c2 = tile_in_set(surface, 3, set ^ 1);
    string     name = $sformatf("gap %0d (A %h, B %h, C %h)", gap, a, b, c);
    slice_quad pair[$];

    map_tile(surface, a, {2'b01, a});
    map_tile(surface, b, {2'b01, b});
    map_tile(surface, c, {2'b01, c});
    map_tile(surface, c2, {2'b01, c2});
    response_delay = 3 + gap % 4;

    lru_step({name, ", A into an empty set"}, '{make_quad(surface, a, 1, 0, THROUGH_BE)},
             '{miss_of(MISS_RESIDENCY, surface, a), miss_of(MISS_TRANSLATION, surface, a)});
    lru_step({name, ", B into the other way"}, '{make_quad(surface, b, 2, 1, THROUGH_BE)},
             '{miss_of(MISS_RESIDENCY, surface, b), miss_of(MISS_TRANSLATION, surface, b)});
    lru_step({name, ", C2 brings in C's residency line"}, '{make_quad(surface, c2, 3, 2, THROUGH_BE)},
             '{miss_of(MISS_RESIDENCY, surface, c2), miss_of(MISS_TRANSLATION, surface, c2)});

    // A hits and C misses with its compare gap cycles after A's
    pair.push_back(make_quad(surface, a, 4, 3, THROUGH_BE));
    pair.push_back(make_quad(surface, c, 5, 0, THROUGH_BE, gap - 1));
    lru_step($sformatf("%s, A hits and C misses %0d cycles behind it", name, gap), pair,
             '{miss_of(MISS_TRANSLATION, surface, c)});
    if (pair[1].sent_cycle - pair[0].sent_cycle != gap) begin
      fail($sformatf("bench: %s, C was sent %0d cycles after A", name, pair[1].sent_cycle - pair[0].sent_cycle));
    end

    lru_step({name, ", A again must hit (C replaces B, the least recently used)"},
             '{make_quad(surface, a, 6, 1, THROUGH_BE)}, '{});
    lru_step({name, ", C again must hit"}, '{make_quad(surface, c, 7, 2, THROUGH_BE)}, '{});
    lru_step({name, ", B was replaced and misses"}, '{make_quad(surface, b, 8, 3, THROUGH_BE)},
             '{miss_of(MISS_TRANSLATION, surface, b)});
  endtask

  task automatic test_lru_neighbour();
    for (int gap = 1; gap <= 8; gap++) begin
      int errors_before = errors;
      lru_case(gap);
      $display("lru_neighbour gap %0d: %s", gap, errors == errors_before ? "pass" : "fail");
    end
  endtask

  // A second rise of fence_req after an early fall

  longint done_rise = -1;
  longint done_delay = -1;
  longint done_fall = -1;
  longint request_fall = -1;
  bit     done_last = 0;
  bit     request_last = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && init_done === 1'b1) begin
      if (fence_done && !done_last) begin
        done_rise = cycle;
      end
      if (!fence_done && done_last) begin
        done_fall = cycle;
      end
      if (!fence_req && request_last) begin
        request_fall = cycle;
      end
      done_last = fence_done;
      request_last = fence_req;
    end
  end

  task automatic wait_merges(string what, int count);
    for (int waited = 0; merges_seen < count; waited++) begin
      if (waited == SETTLE_LIMIT) begin
        fail($sformatf("%s: %0d quads written, expected %0d", what, merges_seen, count));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // A few blocks are open and cannot leave. The first rise's walk ends while they wait,
  // fence_req falls at fall_at, a queued quad on a new tile is written, fence_req rises
  // again and the block port opens ready_delay cycles later. The second rise must get a
  // walk of its own, so a quad after the tile's remap misses and takes the new entry.
  task automatic rerise_case(int index, int fall_at, int ready_delay);
    bit [3:0]  surface = 4'd2;
    bit [17:0] open_tile = tile_in_set(surface, 4 + index, 9);
    bit [17:0] new_tile = tile_in_set(surface, 8 + index, 40);
    string     name = $sformatf("fall at %0d, ready %0d after the rise", fall_at, ready_delay);
    longint    first_rise;
    longint    second_rise;
    longint    written;
    int        mark;
    int        merges;

    map_tile(surface, open_tile, {2'b01, open_tile});
    map_tile(surface, new_tile, {2'b01, new_tile});
    response_delay = 3 + index;

    // three open blocks
    merges = merges_seen;
    for (int block = 0; block < 3; block++) begin
      send(make_quad(surface, open_tile, block, block, 16'hFFFF));
    end
    wait_merges({name, ", open blocks"}, merges + 3);
    wait_cycles(10);
    sink_ready = 0;
    wait_cycles(2);

    // first rise, and a quad on a new tile queued behind it
    fence_req = 1'b1;
    first_rise = cycle;
    wait_cycles(40);
    mark = miss_log.size();
    merges = merges_seen;
    send(make_quad(surface, new_tile, 5, 1, 16'hFFFF));
    while (cycle < first_rise + fall_at) begin
      @(negedge core_clk);
    end
    if (done_rise > first_rise) begin
      fail($sformatf("%s: fence_done rose in cycle %0d with the blocks unable to leave", name, done_rise));
    end
    if (merges_seen != merges) begin
      fail($sformatf("%s: the queued quad was taken while fence_req was high", name));
    end
    fence_req = 1'b0;

    // the queued quad misses both caches and is written
    wait_merges({name, ", quad on the new tile"}, merges + 1);
    written = cycle;
    check_misses({name, ", quad on the new tile"}, mark,
                 '{miss_of(MISS_RESIDENCY, surface, new_tile), miss_of(MISS_TRANSLATION, surface, new_tile)});

    // second rise, blocks released a little later
    wait_cycles(10);
    fence_req = 1'b1;
    second_rise = cycle;
    wait_cycles(ready_delay);
    sink_ready = 1;
    for (int waited = 0; !(done_rise > second_rise); waited++) begin
      if (waited == 1000) begin
        fail($sformatf("%s: fence_done not raised within 1000 cycles of the second rise", name));
        break;
      end
      @(negedge core_clk);
    end
    done_delay = done_rise > second_rise ? done_rise - second_rise : -1;
    if (done_delay >= 0 && done_delay < 256) begin
      fail($sformatf("%s: fence_done rose %0d cycles after the second rise of fence_req (quad written %0d cycles before it), expected at least 256 for the rise's own walk",
                     name, done_rise - second_rise, second_rise - written));
    end
    wait_quiet({name, ", blocks after the second rise"});
    check_delivered({name, ", blocks after the second rise"});

    // fence_done falls in the cycle after fence_req
    wait_cycles(3);
    fence_req = 1'b0;
    wait_cycles(4);
    if (fence_done || done_fall != request_fall + 1) begin
      fail($sformatf("%s: fence_req fell in cycle %0d and fence_done in cycle %0d", name, request_fall, done_fall));
    end

    // the tile moves, and its next quad must read the new entry
    map_tile(surface, new_tile, {2'b10, new_tile});
    mark = miss_log.size();
    merges = merges_seen;
    send(make_quad(surface, new_tile, 6, 2, THROUGH_BE));
    wait_quiet({name, ", quad after the remap"});
    check_misses({name, ", quad after the remap (the second walk clears both caches)"}, mark,
                 '{miss_of(MISS_RESIDENCY, surface, new_tile), miss_of(MISS_TRANSLATION, surface, new_tile)});
    check_delivered({name, ", quad after the remap"});
    if (merges_seen - merges != 1) begin
      fail($sformatf("%s: the quad after the remap was not written", name));
    end
  endtask

  task automatic test_fence_rerise();
    int fall_at[3] = '{300, 320, 340};
    int ready_delay[3] = '{1, 15, 30};
    for (int index = 0; index < 3; index++) begin
      int errors_before = errors;
      rerise_case(index, fall_at[index], ready_delay[index]);
      $display("fence_rerise fall at %0d, ready %0d: %s, fence_done %0d cycles after the second rise", fall_at[index],
               ready_delay[index], errors == errors_before ? "pass" : "fail", done_delay);
    end
  endtask

  // Fences aborted by an early fall of fence_req

  // On an empty slice one walk, the pipeline and a last block fit in the drain limit of
  // 300 cycles, while a second walk would take at least 512.
  localparam int WALK_CYCLES = 256;
  localparam int FENCE_LIMIT = 300;

  // fence_req held high until fence_done, which must come after the rise's own walk
  task automatic plain_fence(string what, output longint delay);
    longint rise;
    fence_req = 1'b1;
    rise = cycle;
    for (int waited = 0; !(done_rise > rise); waited++) begin
      if (waited == 1000) begin
        fail($sformatf("%s: fence_done not raised within 1000 cycles of the rise", what));
        break;
      end
      @(negedge core_clk);
    end
    delay = done_rise > rise ? done_rise - rise : -1;
    if (delay >= 0 && delay < WALK_CYCLES) begin
      fail($sformatf("%s: fence_done rose %0d cycles after the rise, expected at least %0d for its walk", what, delay,
                     WALK_CYCLES));
    end
    if (delay > FENCE_LIMIT) begin
      fail($sformatf("%s: fence_done rose %0d cycles after the rise, expected at most %0d", what, delay,
                     FENCE_LIMIT));
    end
    wait_quiet({what, ", blocks closed by the fence"});
    check_delivered({what, ", blocks closed by the fence"});

    wait_cycles(3);
    fence_req = 1'b0;
    wait_cycles(4);
    if (delay >= 0 && (fence_done || done_fall != request_fall + 1)) begin
      fail($sformatf("%s: fence_req fell in cycle %0d and fence_done in cycle %0d", what, request_fall, done_fall));
    end
  endtask

  // fence_req falls fall_at cycles after its rise and stays low until the walk is over
  // and every block has left. A block port held low opens release_at cycles after the
  // rise.
  task automatic abort_fence(string what, int fall_at, int release_at);
    longint rise;
    fence_req = 1'b1;
    rise = cycle;
    while (cycle < rise + fall_at) begin
      @(negedge core_clk);
    end
    if (done_rise > rise) begin
      fail($sformatf("%s: fence_done rose in cycle %0d before the work was finished", what, done_rise));
    end
    fence_req = 1'b0;

    while (cycle < rise + release_at) begin
      @(negedge core_clk);
    end
    sink_ready = 1;
    while (cycle < rise + FENCE_LIMIT) begin
      @(negedge core_clk);
    end
    wait_quiet({what, ", blocks closed by the aborted fence"});
    check_delivered({what, ", blocks closed by the aborted fence"});
    wait_cycles(20);
    if (done_rise > rise) begin
      fail($sformatf("%s: fence_done rose %0d cycles after the rise of fence_req, which fell after %0d", what,
                     done_rise - rise, fall_at));
    end
  endtask

  function automatic string abort_name(int fall_at, int release_at);
    if (release_at == 0) begin
      return $sformatf("fall at %0d, blocks not held", fall_at);
    end
    return $sformatf("fall at %0d, blocks held to %0d", fall_at, release_at);
  endfunction

  // A few blocks are open when fence_req rises and falls again. Afterwards four quads
  // on one block must merge into one block, and a plain fence must close an open block
  // and complete after a walk of its own.
  task automatic abort_case(int index, int fall_at, int release_at);
    bit [3:0]  surface = 4'd3;
    bit [17:0] open_tile = tile_in_set(surface, 4 + index, 12);
    bit [17:0] merge_tile = tile_in_set(surface, 8 + index, 20);
    string     name = abort_name(fall_at, release_at);
    longint    delay;
    int        merges;
    int        blocks;

    map_tile(surface, open_tile, {2'b01, open_tile});
    map_tile(surface, merge_tile, {2'b01, merge_tile});
    response_delay = 3 + index;

    // three open blocks
    merges = merges_seen;
    for (int block = 0; block < 3; block++) begin
      send(make_quad(surface, open_tile, block, block, 16'hFFFF));
    end
    wait_merges({name, ", open blocks"}, merges + 3);
    wait_cycles(10);
    sink_ready = release_at == 0;
    wait_cycles(2);

    abort_fence(name, fall_at, release_at);

    // four quads on one block, a few cycles apart
    merges = merges_seen;
    blocks = blocks_seen;
    for (int row = 0; row < 4; row++) begin
      send(make_quad(surface, merge_tile, 1, row, 16'hFFFF, 6));
    end
    wait_quiet({name, ", merge after the abort"});
    check_delivered({name, ", merge after the abort"});
    if (merges_seen - merges != 4) begin
      fail($sformatf("%s, merge after the abort: %0d quads written, expected 4", name, merges_seen - merges));
    end
    if (blocks_seen - blocks != 1) begin
      fail($sformatf("%s, merge after the abort: four quads on one block left as %0d blocks, expected one", name,
                     blocks_seen - blocks));
    end

    // an open block for the plain fence to close
    merges = merges_seen;
    send(make_quad(surface, merge_tile, 2, 0, 16'hFFFF));
    wait_merges({name, ", open block"}, merges + 1);
    wait_cycles(10);
    if (expected.size() != 1) begin
      fail($sformatf("%s, open block: the quad's block left before the fence", name));
    end
    plain_fence({name, ", fence after the abort"}, delay);
    done_delay = delay;
  endtask

  task automatic test_fence_abort();
    int fall_at[3] = '{100, 100, 300};
    int release_at[3] = '{0, 400, 350};
    for (int index = 0; index < 3; index++) begin
      int errors_before = errors;
      abort_case(index, fall_at[index], release_at[index]);
      $display("fence_abort %s: %s, next fence_done %0d cycles after its rise", abort_name(fall_at[index],
               release_at[index]), errors == errors_before ? "pass" : "fail", done_delay);
    end
  endtask

  // After an aborted fence a plain fence on the empty slice must complete within one
  // walk, and the quad after it must read the tile's new entry.
  task automatic after_abort_case(int index, int fall_at, int release_at);
    bit [3:0]  surface = 4'd4;
    bit [17:0] tile = tile_in_set(surface, 4 + index, 30);
    string     name = abort_name(fall_at, release_at);
    longint    delay;
    int        mark;
    int        merges;

    map_tile(surface, tile, {2'b01, tile});
    response_delay = 3 + index;

    // an open block, held when the case asks for it
    merges = merges_seen;
    send(make_quad(surface, tile, 0, 0, 16'hFFFF));
    wait_merges({name, ", open block"}, merges + 1);
    wait_cycles(10);
    sink_ready = release_at == 0;
    wait_cycles(2);

    abort_fence(name, fall_at, release_at);

    // the tile's old entry is cached again
    mark = miss_log.size();
    send(make_quad(surface, tile, 1, 1, THROUGH_BE));
    wait_quiet({name, ", quad before the remap"});
    check_misses({name, ", quad before the remap"}, mark,
                 '{miss_of(MISS_RESIDENCY, surface, tile), miss_of(MISS_TRANSLATION, surface, tile)});
    check_delivered({name, ", quad before the remap"});

    // the tile moves, then a plain fence on the empty slice
    map_tile(surface, tile, {2'b10, tile});
    wait_cycles(10);
    plain_fence({name, ", fence after the abort"}, delay);
    done_delay = delay;

    // the next quad must read the new entry
    mark = miss_log.size();
    merges = merges_seen;
    send(make_quad(surface, tile, 2, 2, THROUGH_BE));
    wait_quiet({name, ", quad after the remap"});
    check_misses({name, ", quad after the remap (the fence's walk clears both caches)"}, mark,
                 '{miss_of(MISS_RESIDENCY, surface, tile), miss_of(MISS_TRANSLATION, surface, tile)});
    check_delivered({name, ", quad after the remap"});
    if (merges_seen - merges != 1) begin
      fail($sformatf("%s: the quad after the remap was not written", name));
    end
  endtask

  task automatic test_fence_after_abort();
    int fall_at[3] = '{100, 100, 300};
    int release_at[3] = '{0, 400, 350};
    for (int index = 0; index < 3; index++) begin
      int errors_before = errors;
      after_abort_case(index, fall_at[index], release_at[index]);
      $display("fence_after_abort %s: %s, fence_done %0d cycles after the rise", abort_name(fall_at[index],
               release_at[index]), errors == errors_before ? "pass" : "fail", done_delay);
    end
  endtask

  // Test selection

  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "lru_neighbour", "fence_rerise", "fence_abort", "fence_after_abort": ;
      default: begin
        fail($sformatf("unknown test '%s'", test));
        end_run();
      end
    endcase
    start_run();
    case (test)
      "lru_neighbour": test_lru_neighbour();
      "fence_abort": test_fence_abort();
      "fence_after_abort": test_fence_after_abort();
      default: test_fence_rerise();
    endcase
    wait_quiet("end of run");
    check_delivered("end of run");
    end_run();
  end

endmodule
