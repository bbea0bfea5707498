// Self-checking testbench of rop_write
module rop_write_tb;

  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_tb_pkg::*;

  localparam int KIND_MAPPED = 0;
  localparam int KIND_ABSENT = 1;
  localparam int KIND_UNMAPPED = 2;

  // The slice's COMBINE_ENTRIES, which the bench cannot read from the design. Entry e is in
  // bank e % 2, and a bank closes its oldest open entry when fewer than two of its entries
  // are not open.
  localparam int COMBINE_ENTRIES = 48;
  localparam int BANK_ENTRIES = COMBINE_ENTRIES / 2;

  localparam bit [1:0] RESP_EXOKAY = 2'b01;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  // Clocks and resets

  real   period_ns = 0.938;
  string test = "workload";
  int    seed = 1;
  longint watchdog_cycles = 40000;

  logic core_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  longint cycle_count = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    env = new(seed);
    env.model.trace_on = $value$plusargs("trace_block=%h", env.model.trace_block);
    void'($value$plusargs("trace_from=%d", env.model.trace_from));
    void'($value$plusargs("trace_to=%d", env.model.trace_to));
    void'($value$plusargs("error_limit=%d", env.model.error_limit));
  end

  // ctrl_clk is core_clk divided by two, its rising edges on core_clk rising edges
  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctrl_clk = !ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle_count <= cycle_count + 1;
  end

  always @(negedge core_clk) begin
    env.cycle = cycle_count;
    env.model.cycle = cycle_count;
  end

  // Design under test

  logic                       quad_valid [4];
  logic                       quad_ready [4];
  logic [QUAD_BITS-1:0]       quad_data [4];
  logic [QUAD_BE_BITS-1:0]    quad_be [4];
  logic [VA_BITS-1:0]         quad_addr [4];
  logic [SURFACE_BITS-1:0]    quad_surface [4];

  logic                       wr_valid [2];
  logic                       wr_ready [2];
  logic [BLOCK_ADDR_BITS-1:0] wr_addr [2];
  logic [BEAT_BITS-1:0]       wr_data [2];
  logic [BEAT_BE_BITS-1:0]    wr_be [2];
  logic                       wr_last [2];

  logic                       fill_arvalid;
  logic                       fill_arready;
  logic [PA_BITS-1:0]         fill_araddr;
  logic [3:0]                 fill_arid;
  logic                       fill_rvalid;
  logic                       fill_rready;
  logic [QUAD_BITS-1:0]       fill_rdata;
  logic [3:0]                 fill_rid;
  logic [1:0]                 fill_rresp;
  logic                       fill_rlast;

  logic        csr_awvalid;
  logic        csr_awready;
  logic [11:0] csr_awaddr;
  logic        csr_wvalid;
  logic        csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_bvalid;
  logic        csr_bready;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid;
  logic        csr_arready;
  logic [11:0] csr_araddr;
  logic        csr_rvalid;
  logic        csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;

  logic [SLICES-1:0]      perf_merge;
  logic [SLICES-1:0]      perf_drop;
  logic [SLICES-1:0]      perf_evict;
  logic [SCAN_CHAINS-1:0] scan_out;

  rop_write dut (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .core_rst_n(core_rst_n),
    .ctrl_rst_n(ctrl_rst_n),
    .quad0_valid(quad_valid[0]),
    .quad0_ready(quad_ready[0]),
    .quad0_data(quad_data[0]),
    .quad0_be(quad_be[0]),
    .quad0_addr(quad_addr[0]),
    .quad0_surface(quad_surface[0]),
    .quad1_valid(quad_valid[1]),
    .quad1_ready(quad_ready[1]),
    .quad1_data(quad_data[1]),
    .quad1_be(quad_be[1]),
    .quad1_addr(quad_addr[1]),
    .quad1_surface(quad_surface[1]),
    .quad2_valid(quad_valid[2]),
    .quad2_ready(quad_ready[2]),
    .quad2_data(quad_data[2]),
    .quad2_be(quad_be[2]),
    .quad2_addr(quad_addr[2]),
    .quad2_surface(quad_surface[2]),
    .quad3_valid(quad_valid[3]),
    .quad3_ready(quad_ready[3]),
    .quad3_data(quad_data[3]),
    .quad3_be(quad_be[3]),
    .quad3_addr(quad_addr[3]),
    .quad3_surface(quad_surface[3]),
    .wr0_valid(wr_valid[0]),
    .wr0_ready(wr_ready[0]),
    .wr0_addr(wr_addr[0]),
    .wr0_data(wr_data[0]),
    .wr0_be(wr_be[0]),
    .wr0_last(wr_last[0]),
    .wr1_valid(wr_valid[1]),
    .wr1_ready(wr_ready[1]),
    .wr1_addr(wr_addr[1]),
    .wr1_data(wr_data[1]),
    .wr1_be(wr_be[1]),
    .wr1_last(wr_last[1]),
    .fill_arvalid(fill_arvalid),
    .fill_arready(fill_arready),
    .fill_araddr(fill_araddr),
    .fill_arid(fill_arid),
    .fill_rvalid(fill_rvalid),
    .fill_rready(fill_rready),
    .fill_rdata(fill_rdata),
    .fill_rid(fill_rid),
    .fill_rresp(fill_rresp),
    .fill_rlast(fill_rlast),
    .csr_awvalid(csr_awvalid),
    .csr_awready(csr_awready),
    .csr_awaddr(csr_awaddr),
    .csr_wvalid(csr_wvalid),
    .csr_wready(csr_wready),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_bvalid(csr_bvalid),
    .csr_bready(csr_bready),
    .csr_bresp(csr_bresp),
    .csr_arvalid(csr_arvalid),
    .csr_arready(csr_arready),
    .csr_araddr(csr_araddr),
    .csr_rvalid(csr_rvalid),
    .csr_rready(csr_rready),
    .csr_rdata(csr_rdata),
    .csr_rresp(csr_rresp),
    .perf_merge(perf_merge),
    .perf_drop(perf_drop),
    .perf_evict(perf_evict),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Drivers and fabric models

  for (genvar p = 0; p < 4; p++) begin : g_quad
    rop_tb_quad #(.PORT(p)) u_quad (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .valid(quad_valid[p]),
      .ready(quad_ready[p]),
      .data(quad_data[p]),
      .be(quad_be[p]),
      .addr(quad_addr[p]),
      .surface(quad_surface[p])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_sink
    rop_tb_sink #(.PORT(m)) u_sink (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .valid(wr_valid[m]),
      .ready(wr_ready[m]),
      .addr(wr_addr[m]),
      .data(wr_data[m]),
      .be(wr_be[m]),
      .last(wr_last[m])
    );
  end

  rop_tb_fill u_fill (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .arvalid(fill_arvalid),
    .arready(fill_arready),
    .araddr(fill_araddr),
    .arid(fill_arid),
    .rvalid(fill_rvalid),
    .rready(fill_rready),
    .rdata(fill_rdata),
    .rid(fill_rid),
    .rresp(fill_rresp),
    .rlast(fill_rlast)
  );

  rop_tb_csr u_csr (
    .core_clk(core_clk),
    .ctrl_clk(ctrl_clk),
    .ctrl_rst_n(ctrl_rst_n),
    .awvalid(csr_awvalid),
    .awready(csr_awready),
    .awaddr(csr_awaddr),
    .wvalid(csr_wvalid),
    .wready(csr_wready),
    .wdata(csr_wdata),
    .wstrb(csr_wstrb),
    .bvalid(csr_bvalid),
    .bready(csr_bready),
    .bresp(csr_bresp),
    .arvalid(csr_arvalid),
    .arready(csr_arready),
    .araddr(csr_araddr),
    .rvalid(csr_rvalid),
    .rready(csr_rready),
    .rdata(csr_rdata),
    .rresp(csr_rresp)
  );

  // Reset behaviour and perf events, seen at the core edges

  int  core_low_run = 0;
  int  core_high_run = 0;
  bit  core_reset_seen = 0;
  bit  ready_seen [4];
  bit  fence_since_reset = 0;
  longint first_ready_cycle = 0;

  // first cycle in which a fence with HOLD must have every quadN_ready low, or -1
  longint west_closed_from = -1;
  longint fill_response_cycle [16];

  always @(posedge core_clk) begin
    logic [3:0] ready_now;
    for (int p = 0; p < 4; p++) begin
      ready_now[p] = quad_ready[p];
    end

    // quiet from the second edge that samples the reset low (R8)
    if (core_low_run >= 2) begin
      if (ready_now != 0 || wr_valid[0] || wr_valid[1] || fill_arvalid || fill_rready) begin
        env.fail($sformatf("core port not quiet in reset: ready %b, wr_valid %b%b, fill_arvalid %b, fill_rready %b",
                           ready_now, wr_valid[1], wr_valid[0], fill_arvalid, fill_rready));
      end
    end

    if (core_reset_seen && core_high_run >= 1) begin
      if ($isunknown(ready_now) || $isunknown({perf_merge, perf_drop, perf_evict}) || $isunknown(fill_rready)) begin
        env.fail("control output unknown after reset");
      end
      if (core_high_run < 250 && ready_now != 0) begin
        env.fail($sformatf("west port ready %0d cycles after the core reset, inside the clearing walk", core_high_run));
      end
      if (core_high_run >= 4 && fill_rready !== 1'b1) begin
        env.fail("fill_rready low while the core is out of reset");
      end
      if (west_closed_from >= 0 && env.cycle >= west_closed_from && ready_now != 0) begin
        env.fail($sformatf("quad ready %b while a fence with HOLD keeps the west ports closed (from cycle %0d)",
                           ready_now, west_closed_from));
        west_closed_from = -1;
      end
      if (fill_rvalid && fill_rready) begin
        fill_response_cycle[fill_rid] = env.cycle;
      end
      for (int p = 0; p < 4; p++) begin
        if (ready_now[p] && !ready_seen[p]) begin
          ready_seen[p] = 1;
          if (p == 0) begin
            first_ready_cycle = env.cycle;
          end
        end
      end
      if (core_high_run == 302 && !fence_since_reset) begin
        for (int p = 0; p < 4; p++) begin
          if (!ready_seen[p]) begin
            env.fail($sformatf("quad%0d_ready still low 300 cycles after the core reset", p));
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (perf_merge[s]) begin
          env.model.perf_merge(s, env.cycle);
        end
        if (perf_drop[s]) begin
          env.model.perf_drop(s, env.cycle);
        end
        if (perf_evict[s]) begin
          env.model.perf_evict(s, env.cycle);
        end
      end
      env.model.update_caught_up(env.cycle);
    end

    if (!core_rst_n) begin
      core_low_run++;
      core_high_run = 0;
      if (core_low_run == 1) begin
        env.model.reset();
        core_reset_seen = 1;
        fence_since_reset = 0;
        west_closed_from = -1;
        foreach (ready_seen[p]) begin
          ready_seen[p] = 0;
        end
      end
    end else begin
      core_high_run++;
      core_low_run = 0;
    end
  end

  int ctrl_low_run = 0;
  int core_low_ctrl_edges = 0;

  always @(posedge ctrl_clk) begin
    if (ctrl_low_run >= 2) begin
      if (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid) begin
        env.fail("AXI4-Lite slave not quiet in control reset");
      end
    end

    // The slave takes no address while the core domain is in reset. The core reset is
    // registered in the core domain and then seen at a ctrl_clk edge, so the check starts at
    // the third ctrl_clk edge that samples it low.
    if (core_low_ctrl_edges >= 2 && core_reset_seen && (csr_awready || csr_wready || csr_arready)) begin
      env.fail($sformatf("AXI4-Lite slave ready for an address in core reset (awready %b, wready %b, arready %b)",
                         csr_awready, csr_wready, csr_arready));
    end
    if (!core_rst_n) begin
      core_low_ctrl_edges++;
    end else begin
      core_low_ctrl_edges = 0;
    end
    if (!ctrl_rst_n) begin
      ctrl_low_run++;
    end else begin
      ctrl_low_run = 0;
    end
  end

  // Run control

  initial begin
    @(negedge core_clk);
    #(period_ns * real'(watchdog_cycles));
    env.fail($sformatf("watchdog: test %s did not finish in %0d cycles", test, watchdog_cycles));
    end_run();
  end

  always @(negedge core_clk) begin
    if (env.model.errors > env.model.error_limit) begin
      end_run();
    end
  end

  function automatic void end_run();
    if (env.model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", env.model.errors, test);
    end
    $finish;
  endfunction

  // Bench view of the surfaces and their tiles

  bit [27:0] surface_first [16];
  bit [27:0] surface_last [16];
  bit [23:0] surface_table [16];
  bit [23:0] surface_bitmap [16];
  bit        surface_valid [16];
  int        tile_kind [bit [21:0]];
  int        pfn_count = 0;

  function automatic bit [19:0] new_pfn();
    bit [17:0] scrambled = 18'(pfn_count * 2531);
    pfn_count++;
    return 20'h40000 + 20'(scrambled);
  endfunction

  function automatic bit [35:0] table_line_addr(int s, int tile);
    return {surface_table[s], 12'h000} + 36'(16 * (tile >> 2));
  endfunction

  function automatic bit [35:0] bitmap_line_addr(int s, int tile);
    return {surface_bitmap[s], 12'h000} + 36'(16 * (tile >> 7));
  endfunction

  // Software's view of a tile: the bitmap bit and the table entry
  function automatic void set_tile(int s, int tile, int kind);
    bit [35:0] entry = {surface_table[s], 12'h000} + 36'(4 * tile);
    bit [35:0] bitmap = {surface_bitmap[s], 12'h000} + 36'(tile >> 3);
    bit [31:0] word = {kind != KIND_UNMAPPED, 11'h0, new_pfn()};
    env.memory.write_word(entry, word);
    env.memory.write_bit(bitmap, tile % 8, kind != KIND_ABSENT);
    tile_kind[{4'(s), 18'(tile)}] = kind;
  endfunction

  function automatic void set_tile_pfn(int s, int tile, bit [19:0] pfn);
    env.memory.write_word({surface_table[s], 12'h000} + 36'(4 * tile), {1'b1, 11'h0, pfn});
    env.memory.write_bit({surface_bitmap[s], 12'h000} + 36'(tile >> 3), tile % 8, 1'b1);
    tile_kind[{4'(s), 18'(tile)}] = KIND_MAPPED;
  endfunction

  function automatic int kind_of(int s, int tile);
    bit [21:0] key = {4'(s), 18'(tile)};
    if (!tile_kind.exists(key)) begin
      return KIND_ABSENT;
    end
    return tile_kind[key];
  endfunction

  // Kinds follow a hash of the tile, so that every bit of a residency line meets each kind on
  // every slice. One tile in eight is not resident and one in eight is unmapped.
  function automatic int default_kind(int s, int tile);
    bit [31:0] hash = (32'(tile) + 32'(s) * 32'd977) * 32'h9E37_79B1;
    case (hash[31:29])
      3'd0: return KIND_ABSENT;
      3'd1: return KIND_UNMAPPED;
      default: return KIND_MAPPED;
    endcase
  endfunction

  // Table and bitmap bases have no zero byte, so that a byte lane that is never written shows
  function automatic void define_surface(int s, bit [27:0] first, int tiles, int mapped_tiles);
    surface_valid[s] = 1;
    surface_first[s] = first;
    surface_last[s] = first + 28'(tiles - 1);
    surface_table[s] = 24'h101010 + 24'(s * 'h1011);
    surface_bitmap[s] = 24'h181818 + 24'(s * 'h107);
    for (int tile = 0; tile < mapped_tiles; tile++) begin
      set_tile(s, tile, default_kind(s, tile));
    end
  endfunction

  // Surfaces that are not valid still get every field, so that each register is seen to hold it
  function automatic void define_invalid_surface(int s);
    surface_valid[s] = 0;
    surface_first[s] = 28'h3010203 + 28'(s * 'h10203);
    surface_last[s] = surface_first[s] + 28'h55;
    surface_table[s] = 24'h0A0B0C + 24'(s * 'h1021);
    surface_bitmap[s] = 24'h0C0D0E + 24'(s * 'h305);
  endfunction

  function automatic void setup_memory();
    define_surface(0, 28'h0012340, 512, 512);
    define_surface(1, 28'h0456000, 512, 512);
    define_surface(2, 28'h0ABC000, 256, 256);
    // surface 3 spans more than 2^18 tiles, so its upper tiles are out of range
    define_surface(3, 28'h1000000, 28'h40000 + 64, 64);
    for (int tile = 28'h3FFF0; tile < 28'h40000; tile++) begin
      set_tile(3, tile, KIND_MAPPED);
    end
    define_surface(4, 28'h2000000, 256, 256);
    for (int s = 5; s < 16; s++) begin
      define_invalid_surface(s);
    end
  endfunction

  function automatic int search_tile(int s, int slice, int kind, int from, int to);
    for (int tile = from; tile < to; tile++) begin
      if (env.model.slice_of(4'(s), 18'(tile)) == slice && kind_of(s, tile) == kind) begin
        return tile;
      end
    end
    return -1;
  endfunction

  function automatic int find_tile(int s, int slice, int kind, int from, int to = 512);
    int tile = search_tile(s, slice, kind, from, to);
    if (tile < 0) begin
      env.fail($sformatf("bench: no tile of kind %0d on slice %0d in surface %0d from %0d", kind, slice, s, from));
      return from;
    end
    return tile;
  endfunction

  // Quads

  function automatic bit [15:0] dwords(bit [3:0] mask);
    bit [15:0] be;
    for (int d = 0; d < 4; d++) begin
      be[4*d +: 4] = {4{mask[d]}};
    end
    return be;
  endfunction

  function automatic rop_quad quad_at(int s, bit [27:0] tile, int block, int row, bit [15:0] be, int gap = 0);
    rop_quad q = new();
    q.surface = 4'(s);
    q.addr = {tile, 10'(block), 2'(row), 4'(env.random.range(0, 15))};
    q.be = be;
    q.data = env.random.wide();
    q.gap = gap;
    return q;
  endfunction

  function automatic rop_quad quad(int s, int tile, int block, int row, bit [15:0] be, int gap = 0);
    return quad_at(s, surface_first[s] + 28'(tile), block, row, be, gap);
  endfunction

  function automatic bit [15:0] random_be();
    int pick = env.random.range(0, 99);
    if (pick < 55) begin
      return 16'hFFFF;
    end
    if (pick < 75) begin
      return dwords(4'(env.random.range(1, 15)));
    end
    if (pick < 85) begin
      return dwords(4'(1 << env.random.range(0, 3)));
    end
    if (pick < 97) begin
      bit [15:0] be;
      do begin
        be = 16'(env.random.value32());
      end while (be == 0 || env.model.quad_whole(be));
      return be;
    end
    return 16'h0000;
  endfunction

  // enables that make a quad not whole
  function automatic bit [15:0] partial_be();
    bit [15:0] be;
    do begin
      be = 16'(env.random.value32());
    end while (be == 0 || env.model.quad_whole(be));
    return be;
  endfunction

  // Sections and the blocks they expect

  task automatic section(string name);
    env.model.section = name;
    $display("section %s at cycle %0d", name, cycle_count);
  endtask

  function automatic int departure_count(bit [29:0] addr, int mark);
    int count = 0;
    for (int i = mark; i < env.model.departures.size(); i++) begin
      count += int'(env.model.departures[i].addr == addr);
    end
    return count;
  endfunction

  // Position in the departure log of the n-th block of an address after a mark, or -1
  function automatic int departure_index(bit [29:0] addr, int which, int mark);
    int seen = 0;
    for (int i = mark; i < env.model.departures.size(); i++) begin
      if (env.model.departures[i].addr == addr) begin
        if (seen == which) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // The n-th block of an address after a mark must hold exactly these quads, later ones on top
  function automatic void check_block(string what, bit [29:0] addr, int which, int mark, rop_quad quads[$]);
    bit [63:0]  be = '0;
    bit [511:0] data = '0;
    bit [511:0] lanes = '0;
    int         index = departure_index(addr, which, mark);
    foreach (quads[k]) begin
      for (int i = 0; i < 16; i++) begin
        if (quads[k].be[i]) begin
          be[16*quads[k].row + i] = 1'b1;
          data[128*quads[k].row + 8*i +: 8] = quads[k].data[8*i +: 8];
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      lanes[8*i +: 8] = {8{be[i]}};
    end
    if (index < 0) begin
      env.fail($sformatf("%s: block %0d of address %h never left", what, which + 1, addr));
    end else if (env.model.departures[index].be != be || (env.model.departures[index].data & lanes) != data) begin
      env.fail($sformatf("%s: block %0d of address %h has be %h, expected %h (or other data)", what, which + 1, addr,
                         env.model.departures[index].be, be));
    end
  endfunction

  // Waiting

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ports_idle();
    while (!env.ports_idle()) begin
      @(negedge core_clk);
    end
  endtask

  // Every offered quad taken and reported, no fill outstanding and the east ports quiet
  localparam int SETTLE_LIMIT = 5000;

  task automatic wait_settled(int quiet = 30);
    int     still = 0;
    int     waited = 0;
    longint beats = env.beats_seen[0] + env.beats_seen[1];
    while (still < quiet) begin
      @(negedge core_clk);
      waited++;
      if (waited == SETTLE_LIMIT) begin
        env.fail($sformatf("unit not settled after %0d cycles: %0d quads still owe a merge or drop event, %0d fills outstanding",
                           SETTLE_LIMIT, env.model.slice_events_due(), env.fill_outstanding));
        env.model.report_slices();
        end_run();
      end
      if (env.ports_idle() && env.model.slice_events_due() == 0 && env.fill_outstanding == 0
          && beats == env.beats_seen[0] + env.beats_seen[1] && !wr_valid[0] && !wr_valid[1]) begin
        still++;
      end else begin
        still = 0;
        beats = env.beats_seen[0] + env.beats_seen[1];
      end
    end
  endtask

  // Each quad has had its merge or drop event, with other traffic still running
  task automatic wait_events(rop_quad quads[$]);
    for (int waited = 0; waited < SETTLE_LIMIT; waited++) begin
      bit done = 1;
      foreach (quads[i]) begin
        done &= quads[i].event_cycle > 0;
      end
      if (done) begin
        return;
      end
      @(negedge core_clk);
    end
    env.fail($sformatf("%0d watched quads still without a merge or drop event after %0d cycles", quads.size(), SETTLE_LIMIT));
  endtask

  function automatic int fill_reads(bit [35:0] addr);
    return env.fill_reads_at.exists(addr) ? env.fill_reads_at[addr] : 0;
  endfunction

  // Registers

  task automatic csr_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    bit ok;
    u_csr.write(addr, data, strb, ok);
    if (ok) begin
      env.model.write_register(addr, data, strb);
    end else begin
      env.fail($sformatf("csr write to %h did not complete", addr));
    end
  endtask

  task automatic csr_read(bit [11:0] addr, output bit [31:0] data);
    bit ok;
    u_csr.read(addr, data, ok);
    if (!ok) begin
      env.fail($sformatf("csr read of %h did not complete", addr));
    end
  endtask

  task automatic csr_check(bit [11:0] addr);
    bit [31:0] data;
    bit [31:0] expected;
    csr_read(addr, data);
    expected = env.model.read_register(addr);
    if (addr == REG_STATUS) begin
      data &= 32'h10;
    end
    if (data !== expected) begin
      env.fail($sformatf("register %h reads %h, the model has %h", addr, data, expected));
    end
  endtask

  task automatic check_status(bit [4:0] mask, bit [4:0] value, string what);
    bit [31:0] status;
    csr_read(REG_STATUS, status);
    if ((status[4:0] & mask) != value) begin
      env.fail($sformatf("STATUS %h where %s was expected", status, what));
    end
  endtask

  task automatic check_counters();
    csr_check(REG_RANGE_DROPS);
    csr_check(REG_UNMAPPED_DROPS);
    csr_check(REG_FILL_ERROR_DROPS);
    csr_check(REG_BLOCKS_WRITTEN);
    csr_check(REG_FENCE_COUNT);
    csr_check(REG_FILL_ERROR_ADDR);
    csr_check(REG_STATUS);
  endtask

  // Every descriptor register and a few addresses that hold none
  task automatic check_registers();
    for (int s = 0; s < 16; s++) begin
      for (int i = 0; i < 4; i++) begin
        csr_check(REG_SURFACE + 12'(16 * s + 4 * i));
      end
    end
    csr_check(REG_VERSION);
    csr_check(12'h01C);
    csr_check(12'h030);
    csr_check(12'h200);
    csr_check(12'hFFC);
  endtask

  task automatic program_surface(int s);
    csr_write(REG_SURFACE + 12'(16 * s), {surface_valid[s], 3'b000, surface_first[s]});
    csr_write(REG_SURFACE + 12'(16 * s + 4), {4'h0, surface_last[s]});
    csr_write(REG_SURFACE + 12'(16 * s + 8), {8'h00, surface_table[s]});
    csr_write(REG_SURFACE + 12'(16 * s + 12), {8'h00, surface_bitmap[s]});
  endtask

  // Fences

  longint fence_w_cycle;
  longint fence_busy_ar_cycle;

  // A fence starts within 4 cycles of the W transfer, and with HOLD every quadN_ready is low
  // from the second cycle after that.
  localparam int HOLD_CLOSE_CYCLES = 6;

  task automatic fence_start(bit hold = 0);
    csr_write(REG_FENCE, hold ? (FENCE_START | FENCE_HOLD) : FENCE_START);
    fence_w_cycle = u_csr.w_cycle;
    fence_since_reset = 1;
    if (hold && west_closed_from < 0) begin
      west_closed_from = fence_w_cycle + HOLD_CLOSE_CYCLES;
    end
  endtask

  // The remap ends before the ports open, so that a quad taken right after the RELEASE is
  // translated under the new mapping
  task automatic fence_release();
    west_closed_from = -1;
    env.model.fence_complete(cycle_count);
    csr_write(REG_FENCE, FENCE_RELEASE);
  endtask

  // Poll STATUS until FENCE_BUSY clears; done_cycle is the cycle of that read's response
  task automatic wait_fence_idle(output longint done_cycle);
    bit [31:0] status;
    fence_busy_ar_cycle = fence_w_cycle;
    for (int poll = 0; poll < 1000; poll++) begin
      csr_read(REG_STATUS, status);
      if (!status[STATUS_FENCE_BUSY]) begin
        done_cycle = u_csr.r_cycle;
        return;
      end
      fence_busy_ar_cycle = u_csr.ar_cycle;
    end
    env.fail("fence still busy after 1000 polls");
    done_cycle = cycle_count;
  endtask

  task automatic fence(bit hold = 0);
    longint done_cycle;
    fence_start(hold);
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    env.model.fence_complete(done_cycle);
  endtask

  // Background traffic on tiles whose mapping stays put

  bit background_on = 0;
  int background_surface = 0;
  int background_tiles[$];

  task automatic background();
    while (background_on) begin
      for (int p = 0; p < 4; p++) begin
        if (env.port_queue[p].size() < 2) begin
          int tile = background_tiles[env.random.range(0, background_tiles.size() - 1)];
          bit [15:0] be = env.random.chance(80) ? 16'hFFFF : dwords(4'(env.random.range(1, 15)));
          env.push(p, quad(background_surface, tile, env.random.range(0, 63), env.random.range(0, 3), be,
                           env.random.range(0, 2)));
        end
      end
      @(negedge core_clk);
    end
  endtask

  task automatic start_background(int s, int from, int to);
    background_surface = s;
    background_tiles.delete();
    for (int tile = from; tile < to; tile++) begin
      background_tiles.push_back(tile);
    end
    background_on = 1;
    fork
      background();
    join_none
  endtask

  task automatic stop_background();
    background_on = 0;
    @(negedge core_clk);
  endtask

  // Touch each tile once so that later quads hit every lookup
  task automatic warm(int s, int tiles[$], int block = 1023);
    foreach (tiles[i]) begin
      env.push(i % 4, quad(s, tiles[i], block, 0, 16'hFFFF));
    end
    wait_settled(20);
  endtask

  // Start of every run: reset, descriptors programmed during the reset walk

  task automatic start_run();
    setup_memory();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wait_cycles(6);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(2);
    csr_check(REG_VERSION);
    for (int s = 0; s < 16; s++) begin
      program_surface(s);
    end
    while (quad_ready[0] !== 1'b1) begin
      @(negedge core_clk);
    end
  endtask

  // End of every run: a final fence drains the unit, then counters and memory are compared

  task automatic finish_run();
    stop_background();
    env.sink_stop[0] = 0;
    env.sink_stop[1] = 0;
    env.sink_ready_percent[0] = 100;
    env.sink_ready_percent[1] = 100;
    env.sink_pattern[0] = "";
    env.sink_pattern[1] = "";
    env.fill_hold = 0;
    env.fill_hold_addr.delete();

    // every quad in a combine buffer first, since quads still queued at a fence go on after it
    wait_settled(10);
    fence();
    wait_settled(40);
    check_counters();
    check_registers();
    env.model.final_check();
    $display("run %s: %0d quads accepted, %0d blocks written, %0d fill reads",
             test, env.model.quads_accepted, env.model.blocks_seen, env.fill_reads);
    end_run();
  endtask

  function automatic int per_kcycle(longint count, longint cycles);
    if (cycles <= 0) begin
      return 0;
    end
    return int'((count * 1000 + cycles / 2) / cycles);
  endfunction

  // Sustained traffic: each port on its own slice, full-coverage quads, in order, A A B B and
  // A B A B (R2)

  task automatic test_workload();
    int     tiles[3][4];
    int     warm_tiles[$];
    int     per_port = 1200;
    longint mark_cycle[6];
    longint mark_quads[6];
    longint mark_blocks[6];
    longint min_quads;
    longint min_blocks;
    longint start;

    for (int f = 0; f < 3; f++) begin
      for (int s = 0; s < 4; s++) begin
        tiles[f][s] = find_tile(0, s, KIND_MAPPED, 64 * f);
        warm_tiles.push_back(tiles[f][s]);
      end
    end
    foreach (warm_tiles[i]) begin
      env.push(i % 4, quad(0, warm_tiles[i], 1023, 0, 16'hFFFF));
    end
    wait_settled(20);

    for (int p = 0; p < 4; p++) begin
      // blocks in order
      for (int b = 0; b < per_port / 4; b++) begin
        for (int r = 0; r < 4; r++) begin
          env.push(p, quad(0, tiles[0][p], b, r, 16'hFFFF));
        end
      end
      // A A B B: neighbouring blocks interleaved by pairs of rows
      for (int b = 0; b < per_port / 4; b += 2) begin
        for (int half = 0; half < 2; half++) begin
          for (int k = 0; k < 2; k++) begin
            for (int r = 0; r < 2; r++) begin
              env.push(p, quad(0, tiles[1][p], b + k, 2 * half + r, 16'hFFFF));
            end
          end
        end
      end
      // A B A B: ports p and p^1 swap slices every quad, so each slice takes the two ports in turn
      for (int b = 0; b < per_port / 8; b++) begin
        for (int r = 0; r < 4; r++) begin
          env.push(p, quad(0, tiles[2][p], b, r, 16'hFFFF));
          env.push(p, quad(0, tiles[2][p ^ 1], 512 + b, r, 16'hFFFF));
        end
      end
    end

    // marks: window start, phase boundaries and window end, by port 0's count
    start = env.port_accepted[0];
    for (int i = 0; i < 6; i++) begin
      longint target;
      case (i)
        0: target = start + 100;
        1: target = start + per_port - 50;
        2: target = start + per_port + 50;
        3: target = start + 2 * per_port - 50;
        4: target = start + 2 * per_port + 50;
        default: target = start + 3 * per_port - 100;
      endcase
      while (env.port_accepted[0] < target) begin
        @(negedge core_clk);
      end
      mark_cycle[i] = cycle_count;
      mark_quads[i] = env.model.quads_accepted;
      mark_blocks[i] = env.model.blocks_seen;
    end

    // Each pattern is a steady window of its own, so the figures are the lowest
    // rate over the three windows. The changes from one pattern to the next are
    // left out.
    min_quads = 0;
    min_blocks = 0;
    for (int f = 0; f < 3; f++) begin
      longint cycles = mark_cycle[2 * f + 1] - mark_cycle[2 * f];
      longint quads_rate = per_kcycle(mark_quads[2 * f + 1] - mark_quads[2 * f], cycles);
      longint blocks_rate = per_kcycle(mark_blocks[2 * f + 1] - mark_blocks[2 * f], cycles);
      $display("workload %s: %0d quads and %0d blocks per 1000 cycles",
               f == 0 ? "in order" : f == 1 ? "A A B B" : "A B A B",
               quads_rate,
               blocks_rate);
      if (f == 0 || quads_rate < min_quads) min_quads = quads_rate;
      if (f == 0 || blocks_rate < min_blocks) min_blocks = blocks_rate;
    end
    $display("FIGURE quads_per_kcycle %0d", min_quads);
    $display("FIGURE blocks_per_kcycle %0d", min_blocks);
    wait_settled(20);
  endtask

  // Isolated quads and evictions. The conditions, printed with the figures (R13): one quad in
  // the unit at a time, every lookup a hit, both east ports always ready, no other slice sending.

  task automatic test_latency();
    int hit[4];
    int absent[4];
    int warm_tiles[$];
    int block = 0;

    $display("latency conditions: one quad in flight, lookups hit, wr0_ready and wr1_ready held high, no other slice sending");
    // a mapped and a non-resident tile of each slice in one residency line
    for (int s = 0; s < 4; s++) begin
      hit[s] = -1;
      for (int group = 1; group < 8 && hit[s] < 0; group++) begin
        absent[s] = search_tile(0, s, KIND_ABSENT, 64 * group, 64 * group + 64);
        if (absent[s] >= 0) begin
          hit[s] = search_tile(0, s, KIND_MAPPED, 64 * group, 64 * group + 64);
        end
      end
      if (hit[s] < 0) begin
        env.fail($sformatf("bench: no residency line with both kinds of tile on slice %0d", s));
      end
      warm_tiles.push_back(hit[s]);
      warm_tiles.push_back(absent[s]);
    end
    warm(0, warm_tiles);

    env.model.measure_evict = 1;
    for (int i = 0; i < 16; i++) begin
      int s = i % 4;
      int port = env.random.range(0, 3);
      rop_quad q;
      for (int r = 0; r < 4; r++) begin
        q = quad(0, hit[s], block, r, 16'hFFFF);
        q.measure = 1;
        env.push(port, q);
        wait_settled(12);
      end
      block++;
      q = quad(0, absent[s], 0, 0, 16'hFFFF);
      q.measure = 1;
      env.push(port, q);
      wait_settled(12);
    end
    env.model.measure_evict = 0;

    // R12: every combine buffer full of partial blocks, then isolated quads that need a new entry
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 72; k++) begin
        env.push(s, quad(0, hit[s], 100 + k, k % 4, 16'hFFFF));
      end
    end
    wait_settled(40);
    for (int i = 0; i < 16; i++) begin
      rop_quad q = quad(0, hit[i % 4], 200 + i, 0, 16'hFFFF);
      q.measure = 1;
      env.push(env.random.range(0, 3), q);
      wait_settled(12);
    end

    if (env.model.merge_latency_count == 0 || env.model.evict_latency_count == 0) begin
      env.fail("latency run measured nothing");
    end
    section("room_close_order");
    room_close_order(hit);
    $display("latency: %0d merges and %0d evictions measured, drop by cycle %0d",
             env.model.merge_latency_count, env.model.evict_latency_count, env.model.drop_latency_max);
    $display("FIGURE merge_latency_max %0d", env.model.merge_latency_max);
    $display("FIGURE evict_latency_max %0d", env.model.evict_latency_max);
  endtask

  // Partial blocks on every slice from empty buffers, one at a time until the buffers are
  // crowded and then two at a time. Allocations alternate between the banks, so allocation n
  // goes to bank n % 2 counted from the first one, and take the lowest free entry of their
  // bank. A bank whose open entries reach BANK_ENTRIES - 1 closes its oldest, so blocks leave
  // in allocation order. Once the buffers are crowded every step also completes a random open
  // block that is not the oldest of its bank, so the age order of each bank loses entries of
  // every number at every position.
  task automatic room_close_order(int tiles[4]);
    localparam int FILL_STEPS = COMBINE_ENTRIES - 4;
    localparam int STEPS = FILL_STEPS + 70;
    rop_quad   opened[4][$];
    int        bank_open[4][2][$];
    int        expected[4][$];
    bit        reported[4];
    int        mark;

    fence();
    wait_settled(10);
    mark = env.model.departures.size();

    for (int step = 0; step < STEPS; step++) begin
      for (int s = 0; s < 4; s++) begin
        // one or two allocations and the room close that each may cause
        for (int k = 0; k < (step < FILL_STEPS ? 1 : 2); k++) begin
          int      n = opened[s].size();
          int      bank = n % 2;
          rop_quad q = quad(0, tiles[s], 400 + n, n % 4, dwords(4'(1 << (n % 4))));
          opened[s].push_back(q);
          bank_open[s][bank].push_back(n);
          env.push(s, q);
          if (bank_open[s][bank].size() >= BANK_ENTRIES - 1) begin
            expected[s].push_back(bank_open[s][bank].pop_front());
          end
        end

        // then a block in the middle of one bank's age order is completed
        if (step >= FILL_STEPS) begin
          int bank = env.random.range(0, 1);
          int position = env.random.range(1, bank_open[s][bank].size() - 1);
          int victim = bank_open[s][bank][position];
          bank_open[s][bank].delete(position);
          expected[s].push_back(victim);
          for (int r = 0; r < 4; r++) begin
            env.push(s, quad(0, tiles[s], 400 + victim, r, 16'hFFFF));
          end
        end
      end
      wait_settled(12);

      for (int s = 0; s < 4; s++) begin
        bit [29:0] seen[$];
        bit [29:0] due[$];
        for (int i = mark; i < env.model.departures.size(); i++) begin
          if (env.model.departures[i].slice == s) begin
            seen.push_back(env.model.departures[i].addr);
          end
        end
        foreach (expected[s][i]) begin
          due.push_back(opened[s][expected[s][i]].block);
        end
        if (!reported[s] && seen != due) begin
          reported[s] = 1;
          env.fail($sformatf("room close order, slice %0d: after %0d allocations, %0d blocks left where %0d were expected, the last %h where %h was expected",
                             s, opened[s].size(), seen.size(), due.size(), seen.size() ? seen[$] : 30'h0,
                             due.size() ? due[$] : 30'h0));
        end
      end
    end
  endtask

  // Every combine buffer full of partial blocks, then a fence without back-pressure

  task automatic fill_buffers(int tiles[4], int first_block, int count);
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < count; k++) begin
        env.push(s, quad(1, tiles[s], first_block + k, env.random.range(0, 3), 16'hFFFF));
      end
    end
  endtask

  task automatic test_drain();
    int     tiles[4];
    int     warm_tiles[$];
    longint blocks_before;
    longint done_cycle;
    int     drain;

    for (int s = 0; s < 4; s++) begin
      tiles[s] = find_tile(1, s, KIND_MAPPED, 0);
      warm_tiles.push_back(tiles[s]);
    end
    warm(1, warm_tiles);

    fill_buffers(tiles, 0, 80);
    wait_settled(40);
    blocks_before = env.model.blocks_seen;
    fence_start();
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    wait_settled(20);
    drain = int'(env.last_beat_cycle - fence_w_cycle);
    $display("drain: %0d blocks, fence seen complete %0d cycles after the W transfer",
             env.model.blocks_seen - blocks_before, done_cycle - fence_w_cycle);
    if (env.model.blocks_seen == blocks_before) begin
      env.fail("the drain sent no block");
    end
    $display("FIGURE drain_cycles %0d", drain);

    // R11: again with quads still arriving while the fence runs
    fill_buffers(tiles, 100, 80);
    wait_settled(40);
    fill_buffers(tiles, 200, 40);
    wait_cycles(6);
    fence_start();
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    $display("drain with quads arriving: complete between %0d and %0d cycles after the W transfer",
             fence_busy_ar_cycle - fence_w_cycle, done_cycle - fence_w_cycle);
    if (fence_busy_ar_cycle - fence_w_cycle >= 300) begin
      env.fail($sformatf("fence still busy %0d cycles after its W transfer", fence_busy_ar_cycle - fence_w_cycle));
    end
    wait_settled(20);

    section("fence_close_all");
    fence_close_all(tiles);
    section("drain_fill_pending");
    drain_fill_pending(tiles);
  endtask

  // Every combine buffer full and a residency fill outstanding on every slice when the fence
  // starts. The slices must close and send their blocks without waiting for the responses.
  // The fill latency of 120 cycles would take the drain well past 300 cycles if a slice
  // waited, and it still leaves the walks to set the completion.
  task automatic drain_fill_pending(int tiles[4]);
    localparam int LATENCY = 120;
    int      missing[4];
    int      reads[4];
    longint  answered[4];
    int      mark;
    longint  blocks_before;
    longint  done_cycle;
    longint  last_beat;
    int      drain;

    fill_buffers(tiles, 400, 80);
    wait_settled(40);
    mark = env.model.departures.size();
    blocks_before = env.model.blocks_seen;
    env.fill_latency_min = LATENCY;
    env.fill_latency_max = LATENCY;
    for (int s = 0; s < 4; s++) begin
      rop_quad q;
      missing[s] = find_tile(1, s, KIND_MAPPED, 384, 448);
      reads[s] = env.fill_reads_by_id[s];
      q = quad(1, missing[s], 0, 0, 16'hFFFF);
      q.lookup_after_fence = 1;
      env.push(s, q);
    end
    for (int s = 0; s < 4; s++) begin
      while (env.fill_reads_by_id[s] == reads[s]) begin
        @(negedge core_clk);
      end
    end

    fence_start();
    if (env.fill_outstanding != 4) begin
      env.fail($sformatf("bench: %0d residency fills outstanding when the fence started, expected 4", env.fill_outstanding));
    end
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    last_beat = env.last_beat_cycle;
    for (int s = 0; s < 4; s++) begin
      answered[s] = fill_response_cycle[s];
    end
    env.fill_latency_min = 4;
    env.fill_latency_max = 12;
    wait_settled(20);

    drain = int'(last_beat - fence_w_cycle);
    $display("drain with a fill outstanding on every slice: %0d blocks, last beat %0d cycles and completion between %0d and %0d cycles after the W transfer",
             env.model.blocks_seen - blocks_before, drain, fence_busy_ar_cycle - fence_w_cycle, done_cycle - fence_w_cycle);
    if (drain > 300 || fence_busy_ar_cycle - fence_w_cycle >= 300) begin
      env.fail($sformatf("drain with fills outstanding: last beat after %0d cycles, fence busy after %0d, the limit is 300",
                         drain, fence_busy_ar_cycle - fence_w_cycle));
    end
    for (int s = 0; s < 4; s++) begin
      int sent = 0;
      for (int i = mark; i < env.model.departures.size(); i++) begin
        sent += int'(env.model.departures[i].slice == s && env.model.departures[i].cycle < answered[s]);
      end
      if (sent == 0) begin
        env.fail($sformatf("slice %0d sent no block before its fill response at cycle %0d, so it waited for the fill", s,
                           answered[s]));
      end
      if (env.fill_reads_by_id[s] != reads[s] + 2) begin
        env.fail($sformatf("slice %0d read %0d residency lines for its held quad, expected 2 (looked up again after the fence)",
                           s, env.fill_reads_by_id[s] - reads[s]));
      end
    end
  endtask

  // Six partial blocks a slice, allocated in a row and so in both banks, must all leave before
  // the fence completes
  task automatic fence_close_all(int tiles[4]);
    rop_quad opened[$];
    longint  done_cycle;

    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 6; k++) begin
        rop_quad q = quad(1, tiles[s], 300 + k, k % 4, dwords(4'(1 << (k % 4))));
        opened.push_back(q);
        env.push(s, q);
      end
    end
    wait_settled(10);
    fence_start();
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    foreach (opened[i]) begin
      if (env.model.blocks_out_of(opened[i].block) != 1) begin
        env.fail($sformatf("fence completed with the open block %h of slice %0d not sent", opened[i].block, opened[i].slice));
      end
    end
    wait_settled(10);
  endtask

  // Partial quads, write-through and dword-pair conflicts

  typedef struct {
    int        row;
    bit [15:0] be;
  } step_t;

  step_t steps[$];

  function automatic void step(int row, bit [15:0] be);
    step_t item;
    item.row = row;
    item.be = be;
    steps.push_back(item);
  endfunction

  // Fills steps with one case and returns the blocks it must give without a room close. Cases 12,
  // 13 and 18 are a full block then an immediate overdraw (R1), 10 and 11 a write-through block
  // that the next quad must not join.
  function automatic int merge_case(int id);
    steps.delete();
    case (id)
      0: begin
        step(0, 16'hFFFF); step(1, 16'hFFFF); step(2, 16'hFFFF); step(3, 16'hFFFF);
        return 1;
      end
      1: begin
        step(0, dwords(4'h3)); step(0, dwords(4'hC)); step(1, 16'hFFFF); step(2, 16'hFFFF); step(3, 16'hFFFF);
        return 1;
      end
      2: begin
        step(0, dwords(4'h1)); step(0, dwords(4'h2));
        return 2;
      end
      3: begin
        step(0, dwords(4'h1)); step(0, dwords(4'h1));
        return 1;
      end
      4: begin
        step(0, dwords(4'h1)); step(0, dwords(4'h3));
        return 1;
      end
      5: begin
        step(0, dwords(4'h3)); step(0, dwords(4'h2));
        return 2;
      end
      6: begin
        step(1, dwords(4'h4)); step(2, dwords(4'h8));
        return 1;
      end
      7: begin
        step(0, dwords(4'h8)); step(0, dwords(4'h7));
        return 2;
      end
      8: begin
        step(0, 16'h0007);
        return 1;
      end
      9: begin
        step(0, 16'hFFFF); step(1, 16'h00F3);
        return 2;
      end
      10: begin
        step(2, 16'h1000); step(2, 16'hFFFF);
        return 2;
      end
      11: begin
        step(1, 16'h0300); step(1, 16'hF0F8);
        return 2;
      end
      12: begin
        step(0, 16'hFFFF); step(1, 16'hFFFF); step(2, 16'hFFFF); step(3, 16'hFFFF); step(0, 16'hFFFF);
        return 2;
      end
      13: begin
        step(0, 16'hFFFF); step(1, 16'hFFFF); step(2, 16'hFFFF); step(3, 16'hFFFF); step(3, 16'hFFFF);
        return 2;
      end
      14: begin
        step(0, 16'hFFFF); step(1, 16'h0000); step(2, 16'hFFFF);
        return 1;
      end
      15: begin
        step(3, dwords(4'h4)); step(3, dwords(4'h8));
        return 2;
      end
      16: begin
        step(0, dwords(4'h5)); step(1, dwords(4'hA)); step(0, dwords(4'h2));
        return 2;
      end
      17: begin
        step(0, 16'hFFFF); step(1, 16'hFFFF); step(2, 16'h8001); step(3, 16'hFFFF);
        return 3;
      end
      18: begin
        step(0, 16'hFFFF); step(1, 16'hFFFF); step(2, 16'hFFFF); step(3, 16'hFFFF); step(0, 16'h0001);
        return 2;
      end
      19: begin
        step(0, dwords(4'h1)); step(0, dwords(4'h2)); step(0, dwords(4'h1));
        return 3;
      end
      20: begin
        step(0, dwords(4'h3)); step(1, dwords(4'h3)); step(2, dwords(4'h3)); step(3, dwords(4'h3));
        step(0, dwords(4'hC)); step(1, dwords(4'hC)); step(2, dwords(4'hC)); step(3, dwords(4'hC));
        return 1;
      end
      21: begin
        step(2, 16'hFFFF); step(2, dwords(4'h4)); step(0, 16'hFFFF); step(1, 16'hFFFF); step(3, 16'hFFFF);
        return 2;
      end
      22: begin
        step(0, 16'hFFFF); step(1, 16'hFFFF); step(2, 16'hFFFF); step(3, dwords(4'h1)); step(3, dwords(4'h2));
        step(3, dwords(4'hC));
        return 2;
      end
      default: return 0;
    endcase
  endfunction

  localparam int MERGE_CASES = 23;

  task automatic test_merge();
    int      tiles[4];
    int      crowd[4];
    int      warm_tiles[$];
    int      expected[$];
    rop_quad first_quad[$];
    int      block = 0;

    for (int s = 0; s < 4; s++) begin
      tiles[s] = find_tile(1, s, KIND_MAPPED, 32);
      crowd[s] = find_tile(1, s, KIND_MAPPED, 96);
      warm_tiles.push_back(tiles[s]);
      warm_tiles.push_back(crowd[s]);
    end
    warm(1, warm_tiles);

    // each case back to back from one port, then spaced out, each on a block of its own
    for (int spaced = 0; spaced < 2; spaced++) begin
      for (int id = 0; id < MERGE_CASES; id++) begin
        int s = (id + spaced) % 4;
        int blocks = merge_case(id);
        foreach (steps[i]) begin
          rop_quad q = quad(1, tiles[s], block, steps[i].row, steps[i].be, spaced ? 14 : 0);
          if (i == 0) begin
            first_quad.push_back(q);
            expected.push_back(blocks);
          end
          env.push(s, q);
        end
        block++;
        if (!spaced) begin
          wait_ports_idle();
        end
      end
    end
    wait_settled(20);

    // each case again with the slice's input queue already holding quads of the other ports,
    // so that the case leaves the queue back to back
    for (int id = 0; id < MERGE_CASES; id++) begin
      int s = id % 4;
      int blocks = merge_case(id);
      for (int p = 0; p < 4; p++) begin
        if (p != s) begin
          for (int i = 0; i < 3; i++) begin
            env.push(p, quad(1, crowd[s], 500 + id, (3 * p + i) % 4, 16'hFFFF));
          end
        end
      end
      foreach (steps[i]) begin
        rop_quad q = quad(1, tiles[s], block, steps[i].row, steps[i].be, i == 0 ? 2 : 0);
        if (i == 0) begin
          first_quad.push_back(q);
          expected.push_back(blocks);
        end
        env.push(s, q);
      end
      block++;
      wait_settled(10);
    end
    fence();
    wait_settled(20);
    foreach (first_quad[i]) begin
      int seen = env.model.blocks_out_of(first_quad[i].block);
      if (seen != expected[i]) begin
        env.fail($sformatf("merge case %0d (%s) gave %0d blocks, the rules give %0d", i % MERGE_CASES,
                           i < MERGE_CASES ? "back to back" : i < 2 * MERGE_CASES ? "spaced" : "behind a full queue",
                           seen, expected[i]));
      end
    end

    // R1: the same cases with every combine buffer full of partial blocks
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 72; k++) begin
        env.push(s, quad(1, crowd[s], k, k % 4, 16'hFFFF));
      end
    end
    wait_settled(30);

    // a second row into each of those blocks, merging into whichever entries still hold them
    for (int s = 0; s < 4; s++) begin
      for (int k = 71; k >= 0; k--) begin
        env.push(s, quad(1, crowd[s], k, (k + 1) % 4, dwords(4'(1 + k % 15))));
      end
    end
    wait_settled(30);
    for (int id = 0; id < MERGE_CASES; id++) begin
      int s = id % 4;
      void'(merge_case(id));
      foreach (steps[i]) begin
        env.push(s, quad(1, tiles[s], block, steps[i].row, steps[i].be));
      end
      block++;
    end
    wait_ports_idle();

    // a new block closes the oldest entry while the next quad overdraws that entry
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < 4; s++) begin
        env.push(s, quad(1, crowd[s], 300 + k, 0, 16'hFFFF));
        env.push(s, quad(1, crowd[s], k, k % 4, 16'hFFFF));
      end
    end
    wait_settled(30);

    merge_model_cases(tiles, crowd);
    section("one_quad_blocks");
    one_quad_blocks_both();
  endtask

  // Whole quads that each open a block, from all four ports into one slice, so that every quad
  // the slice takes needs a new entry. With the east ports stopped the buffer fills and the
  // ports back up, and once they run again every quad must leave exactly once.
  task automatic one_quad_blocks(int tile, int first_block, int count, int stop_cycles);
    rop_quad sent[$];
    int      mark = env.model.departures.size();
    bit      backed_up = 0;

    if (stop_cycles > 0) begin
      env.sink_stop[0] = 1;
      env.sink_stop[1] = 1;
    end
    for (int k = 0; k < count; k++) begin
      sent.push_back(quad(1, tile, first_block + k, k % 4, 16'hFFFF));
      env.push(k % 4, sent[k]);
    end
    for (int c = 0; c < stop_cycles; c++) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        backed_up |= quad_valid[p] && !quad_ready[p];
      end
    end
    if (stop_cycles > 0) begin
      if (!backed_up || env.ports_idle()) begin
        env.fail("bench: with the east ports stopped the west ports never backed up");
      end
      env.sink_stop[0] = 0;
      env.sink_stop[1] = 0;
    end
    wait_settled(20);
    fence();
    wait_settled(10);

    foreach (sent[k]) begin
      int copies = departure_count(sent[k].block, mark);
      if (copies != 1) begin
        env.fail($sformatf("one-quad block %0d of %0d (%h)%s left %0d times", k, count, sent[k].block,
                           stop_cycles > 0 ? " sent with the east ports stopped" : "", copies));
      end else begin
        check_block($sformatf("one-quad block %0d", k), sent[k].block, 0, mark, sent[k:k]);
      end
    end
  endtask

  task automatic one_quad_blocks_both();
    int tiles[$];

    for (int s = 0; s < 2; s++) begin
      tiles.push_back(find_tile(1, s + 1, KIND_MAPPED, 160, 224));
    end
    warm(1, tiles);
    one_quad_blocks(tiles[0], 800, 200, 0);
    one_quad_blocks(tiles[1], 800, 200, 600);
  endtask

  // Directed cases of the pipeline model, on every slice at once, each slice from its own port

  task automatic overdraw_after_write_through(int tiles[4], int first_block);
    rop_quad cases[4][$];
    int      mark = env.model.departures.size();

    for (int s = 0; s < 4; s++) begin
      int row = (s + first_block) % 4;
      cases[s].push_back(quad(1, tiles[s], first_block + s, row, 16'hFFFF));
      cases[s].push_back(quad(1, tiles[s], first_block + s, row, 16'h00F3));
      cases[s].push_back(quad(1, tiles[s], first_block + s, row, 16'hFFFF));
      foreach (cases[s][i]) begin
        env.push(s, cases[s][i]);
      end
    end
    wait_settled(20);
    fence();
    wait_settled(10);

    for (int s = 0; s < 4; s++) begin
      bit [29:0] addr = cases[s][0].block;
      if (departure_count(addr, mark) != 3) begin
        env.fail($sformatf("overdraw after write-through on slice %0d gave %0d blocks, expected 3", s,
                           departure_count(addr, mark)));
      end
      for (int i = 0; i < 3; i++) begin
        check_block($sformatf("overdraw after write-through, slice %0d", s), addr, i, mark, cases[s][i:i]);
      end
    end
  endtask

  task automatic overdraw_after_full(int tiles[4], int first_block);
    rop_quad full[4][$];
    rop_quad overdraw[4];
    int      mark = env.model.departures.size();

    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) begin
        full[s].push_back(quad(1, tiles[s], first_block + s, r, 16'hFFFF));
        env.push(s, full[s][r]);
      end
      overdraw[s] = quad(1, tiles[s], first_block + s, 0, 16'hFFFF);
      env.push(s, overdraw[s]);
    end
    wait_settled(20);
    fence();
    wait_settled(10);

    for (int s = 0; s < 4; s++) begin
      bit [29:0] addr = overdraw[s].block;
      if (departure_count(addr, mark) != 2) begin
        env.fail($sformatf("overdraw after a full block on slice %0d gave %0d blocks, expected 2", s,
                           departure_count(addr, mark)));
      end
      check_block($sformatf("full block before its overdraw, slice %0d", s), addr, 0, mark, full[s]);
      check_block($sformatf("overdraw after a full block, slice %0d", s), addr, 1, mark, '{overdraw[s]});
    end
  endtask

  task automatic dword_pair_conflict(int tiles[4], int first_block);
    rop_quad first[8];
    rop_quad second[8];
    int      mark = env.model.departures.size();

    // the low pair on even cases, the high pair on odd ones
    for (int i = 0; i < 8; i++) begin
      int s = i % 4;
      int row = i / 2;
      first[i] = quad(1, tiles[s], first_block + i, row, dwords(i % 2 ? 4'h8 : 4'h2));
      second[i] = quad(1, tiles[s], first_block + i, row, dwords(i % 2 ? 4'h4 : 4'h1));
      env.push(s, first[i]);
      env.push(s, second[i]);
    end
    wait_settled(20);
    fence();
    wait_settled(10);

    for (int i = 0; i < 8; i++) begin
      bit [29:0] addr = first[i].block;
      if (departure_count(addr, mark) != 2) begin
        env.fail($sformatf("dword pair conflict %0d gave %0d blocks, expected 2", i, departure_count(addr, mark)));
      end
      check_block($sformatf("dword pair conflict %0d, first block", i), addr, 0, mark, '{first[i]});
      check_block($sformatf("dword pair conflict %0d, second block", i), addr, 1, mark, '{second[i]});
    end
  endtask

  // X and Y close in opposite banks one cycle apart while Z, in X's bank, keeps that bank
  // written. Y is read first, but X closed first and must leave first.
  task automatic two_bank_close_order(int tiles[4], int first_block);
    rop_quad x[4][$];
    rop_quad y[4][$];
    int      mark = env.model.departures.size();

    for (int s = 0; s < 4; s++) begin
      int x_block = first_block + 3 * s;
      int y_block = x_block + 1;
      int z_block = x_block + 2;
      for (int r = 0; r < 4; r++) begin
        x[s].push_back(quad(1, tiles[s], x_block, r, 16'hFFFF));
        y[s].push_back(quad(1, tiles[s], y_block, r, 16'hFFFF));
      end
      env.push(s, x[s][0]);
      env.push(s, y[s][0]);
      env.push(s, quad(1, tiles[s], z_block, 0, 16'hFFFF));
      for (int r = 1; r < 4; r++) begin
        env.push(s, x[s][r]);
        env.push(s, y[s][r]);
      end
      for (int i = 0; i < 10; i++) begin
        env.push(s, quad(1, tiles[s], z_block, i % 3, 16'hFFFF));
      end
    end
    wait_settled(20);
    fence();
    wait_settled(10);

    for (int s = 0; s < 4; s++) begin
      int x_index = departure_index(x[s][0].block, 0, mark);
      int y_index = departure_index(y[s][0].block, 0, mark);
      check_block($sformatf("two bank close order, slice %0d, first block", s), x[s][0].block, 0, mark, x[s]);
      check_block($sformatf("two bank close order, slice %0d, second block", s), y[s][0].block, 0, mark, y[s]);
      if (x_index >= 0 && y_index >= 0 && x_index > y_index) begin
        env.fail($sformatf("two bank close order, slice %0d: block %h closed first but left after block %h",
                           s, x[s][0].block, y[s][0].block));
      end
    end
  endtask

  // Write-through quads back to back from one port use entries faster than the eviction frees
  // them, so the slice must stall its input rather than lose or reorder a block
  task automatic burst_new_blocks(int tiles[4], int first_block);
    rop_quad burst[$];
    int      mark = env.model.departures.size();
    int      previous = -1;
    bit      stalled = 0;

    for (int k = 0; k < 120; k++) begin
      burst.push_back(quad(1, tiles[1], first_block + k, k % 4, 16'h0FF1));
      env.push(0, burst[k]);
    end
    while (!env.ports_idle()) begin
      @(negedge core_clk);
      stalled |= quad_valid[0] && !quad_ready[0];
    end
    wait_settled(20);

    if (!stalled) begin
      env.fail("burst of write-through quads: quad0_ready never fell, so no allocation waited");
    end
    foreach (burst[k]) begin
      int index = departure_index(burst[k].block, 0, mark);
      if (departure_count(burst[k].block, mark) != 1) begin
        env.fail($sformatf("burst quad %0d gave %0d blocks", k, departure_count(burst[k].block, mark)));
      end else if (index < previous) begin
        env.fail($sformatf("burst quad %0d left before the quad ahead of it", k));
      end else begin
        check_block($sformatf("burst quad %0d", k), burst[k].block, 0, mark, burst[k:k]);
      end
      previous = index;
    end
  endtask

  task automatic merge_model_cases(int tiles[4], int crowd[4]);
    fence();
    wait_settled(10);

    section("overdraw_after_write_through");
    overdraw_after_write_through(tiles, 600);
    section("overdraw_after_full");
    overdraw_after_full(tiles, 610);
    section("dword_pair_conflict");
    dword_pair_conflict(tiles, 620);
    section("two_bank_close_order");
    two_bank_close_order(tiles, 630);
    section("burst_new_blocks");
    burst_new_blocks(tiles, 700);

    // the overdraw cases again with every combine buffer full of partial blocks
    section("overdraw_after_full, buffer full");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 72; k++) begin
        env.push(s, quad(1, crowd[s], 400 + k, k % 4, dwords(4'h3)));
      end
    end
    wait_settled(30);
    overdraw_after_full(tiles, 650);
    section("overdraw_after_write_through, buffer full");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 72; k++) begin
        env.push(s, quad(1, crowd[s], 400 + k, k % 4, dwords(4'h3)));
      end
    end
    wait_settled(30);
    overdraw_after_write_through(tiles, 660);
  endtask

  // Misses at every level, out-of-order and failing fill responses

  task automatic test_miss();
    int        t0;
    int        t1;
    int        t2;
    int        tile;
    rop_quad   q;
    bit [35:0] first_error;

    // misses of both lookups on many tiles at once, answered out of order
    env.fill_latency_min = 10;
    env.fill_latency_max = 80;
    env.fill_arready_percent = 70;
    for (int k = 0; k < 8; k++) begin
      for (int p = 0; p < 4; p++) begin
        tile = env.random.range(0, 127);
        env.push(p, quad(2, tile, env.random.range(0, 31), env.random.range(0, 3), random_be()));
      end
    end
    for (int k = 0; k < 100; k++) begin
      tile = env.random.range(0, 127);
      env.push(env.random.range(0, 3), quad(2, tile, env.random.range(0, 31), env.random.range(0, 3),
                                            random_be(), env.random.range(0, 3)));
    end
    wait_settled(20);
    env.fill_latency_min = 4;
    env.fill_latency_max = 12;
    env.fill_arready_percent = 100;

    // translation miss in the L2 alone: residency line cached, table line not
    t0 = find_tile(2, 0, KIND_MAPPED, 128, 192);
    env.push(0, quad(2, t0, 0, 0, 16'hFFFF));
    wait_settled(10);
    t1 = find_tile(2, 0, KIND_MAPPED, (t0 & ~3) + 8, 192);
    env.push(1, quad(2, t1, 0, 0, 16'hFFFF));
    wait_settled(10);
    // slice translation miss that hits the L2 line fetched for t1
    t2 = (t1 & ~3) + ((t1 + 1) & 3);
    if (kind_of(2, t2) != KIND_MAPPED) begin
      t2 = (t1 & ~3) + ((t1 + 2) & 3);
    end
    env.push(2, quad(2, t2, 0, 0, 16'hFFFF));
    wait_settled(10);

    // R7: residency fill answered SLVERR, dropped and counted, nothing installed
    tile = find_tile(2, 1, KIND_MAPPED, 192, 256);
    first_error = bitmap_line_addr(2, tile);
    env.fill_fail_addr.push_back(first_error);
    env.fill_fail_resp.push_back(RESP_SLVERR);
    env.fill_fail_last_low.push_back(0);
    q = quad(2, tile, 0, 0, 16'hFFFF);
    q.expect_fill_error = 1;
    env.push(0, q);
    wait_settled(10);
    check_status(5'h10, 5'h10, "FILL_ERROR");
    csr_check(REG_FILL_ERROR_ADDR);
    csr_check(REG_FILL_ERROR_DROPS);
    env.push(0, quad(2, tile, 0, 1, 16'hFFFF));
    wait_settled(10);

    // table fill through the L2 answered DECERR; the address kept is still the first
    t1 = find_tile(2, 1, KIND_MAPPED, (tile & ~3) + 8, 256);
    env.fill_fail_addr.push_back(table_line_addr(2, t1));
    env.fill_fail_resp.push_back(RESP_DECERR);
    env.fill_fail_last_low.push_back(0);
    q = quad(2, t1, 0, 0, 16'hFFFF);
    q.expect_fill_error = 1;
    env.push(3, q);
    wait_settled(10);
    csr_check(REG_FILL_ERROR_ADDR);
    csr_check(REG_FILL_ERROR_DROPS);
    env.push(3, quad(2, t1, 0, 1, 16'hFFFF));
    wait_settled(10);

    // OKAY with rlast low is an error too
    tile = find_tile(2, 2, KIND_MAPPED, 192, 256);
    env.fill_fail_addr.push_back(bitmap_line_addr(2, tile));
    env.fill_fail_resp.push_back(2'b00);
    env.fill_fail_last_low.push_back(1);
    q = quad(2, tile, 0, 0, 16'hFFFF);
    q.expect_fill_error = 1;
    env.push(1, q);
    wait_settled(10);
    env.push(1, quad(2, tile, 0, 1, 16'hFFFF));
    wait_settled(10);

    // a clear without strobes does nothing; then clear, and fail a fill of a tile that is not resident
    csr_write(REG_FILL_ERROR_CLEAR, 32'h1, 4'h0);
    check_status(5'h10, 5'h10, "FILL_ERROR kept after a clear without strobes");
    csr_check(REG_FILL_ERROR_ADDR);
    csr_write(REG_FILL_ERROR_CLEAR, 32'h1);
    check_status(5'h10, 5'h00, "FILL_ERROR clear");
    csr_check(REG_FILL_ERROR_ADDR);
    tile = find_tile(2, 3, KIND_ABSENT, 192, 256);
    env.fill_fail_addr.push_back(bitmap_line_addr(2, tile));
    env.fill_fail_resp.push_back(RESP_DECERR);
    env.fill_fail_last_low.push_back(0);
    q = quad(2, tile, 0, 0, 16'hFFFF);
    q.expect_fill_error = 1;
    env.push(2, q);
    wait_settled(10);
    csr_check(REG_FILL_ERROR_ADDR);
    env.push(2, quad(2, tile, 0, 0, 16'hFFFF));
    wait_settled(10);

    // EXOKAY installs
    tile = find_tile(1, 0, KIND_MAPPED, 192, 256);
    env.fill_fail_addr.push_back(bitmap_line_addr(1, tile));
    env.fill_fail_resp.push_back(RESP_EXOKAY);
    env.fill_fail_last_low.push_back(0);
    env.push(0, quad(1, tile, 0, 0, 16'hFFFF));
    wait_settled(10);

    // responses to IDs with nothing outstanding are taken and ignored
    env.fill_stray_id.push_back(4'd9);
    env.fill_stray_id.push_back(4'd2);
    env.fill_stray_id.push_back(4'd6);
    wait_cycles(20);
    for (int k = 0; k < 40; k++) begin
      env.push(env.random.range(0, 3), quad(2, env.random.range(0, 127), env.random.range(0, 31),
                                            env.random.range(0, 3), 16'hFFFF));
    end
    wait_settled(10);

    // every slice waiting on held fills, answered youngest first
    env.fill_hold = 1;
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 4; p++) begin
        tile = 256 + 64 * k + 16 * p + env.random.range(0, 15);
        env.push(p, quad(1, tile, env.random.range(0, 31), env.random.range(0, 3), 16'hFFFF));
      end
    end
    wait_cycles(150);
    if (env.fill_outstanding == 0) begin
      env.fail("no fill outstanding with responses held");
    end
    env.fill_reverse = 1;
    u_fill.release_all();
    env.fill_hold = 0;
    wait_settled(20);
    env.fill_reverse = 0;

    section("fill_error_during_fence");
    fill_error_during_fence();
    section("translation_lru");
    translation_lru();
    wait_settled(20);
    fill_early();
  endtask

  // A residency fill and a table fill answered SLVERR, in normal traffic and then with a fence
  // started while both are outstanding. Nothing is installed. In normal traffic each quad is
  // dropped, so the next quad on its tile reads the line again. At the fence the error is
  // recorded in STATUS but drops nothing, and the held quad reads its line again itself.
  task automatic fill_error_during_fence();
    for (int during = 0; during < 2; during++) begin
      int        resident_slice = 2 * during;
      int        table_slice = 2 * during + 1;
      int        absent_line = find_tile(4, resident_slice, KIND_MAPPED, during ? 192 : 64, during ? 256 : 128);
      int        missing = find_tile(4, table_slice, KIND_MAPPED, during ? 0 : 128, during ? 64 : 192);
      int        neighbour = -1;
      bit [35:0] bitmap_line = bitmap_line_addr(4, absent_line);
      bit [35:0] table_line = table_line_addr(4, missing);
      int        bitmap_reads;
      int        table_reads;
      rop_quad   q;
      longint    done_cycle;

      // the residency line of the second tile is cached, its table line is not
      for (int tile = missing & ~63; tile < (missing & ~63) + 64 && neighbour < 0; tile++) begin
        if (env.model.slice_of(4, 18'(tile)) == table_slice && kind_of(4, tile) == KIND_MAPPED && tile >> 2 != missing >> 2) begin
          neighbour = tile;
        end
      end
      env.push(table_slice, quad(4, neighbour, 0, 0, 16'hFFFF));
      wait_settled(10);

      bitmap_reads = fill_reads(bitmap_line);
      table_reads = fill_reads(table_line);
      env.fill_fail_addr.push_back(bitmap_line);
      env.fill_fail_resp.push_back(RESP_SLVERR);
      env.fill_fail_last_low.push_back(0);
      env.fill_fail_addr.push_back(table_line);
      env.fill_fail_resp.push_back(RESP_SLVERR);
      env.fill_fail_last_low.push_back(0);
      env.fill_hold = during;
      q = quad(4, absent_line, 1, 0, 16'hFFFF);
      q.expect_fill_error = !during;
      q.lookup_after_fence = during;
      env.push(resident_slice, q);
      q = quad(4, missing, 1, 0, 16'hFFFF);
      q.expect_fill_error = !during;
      q.lookup_after_fence = during;
      env.push(table_slice, q);

      if (during) begin
        while (fill_reads(bitmap_line) == bitmap_reads || fill_reads(table_line) == table_reads) begin
          @(negedge core_clk);
        end
        fence_start();
        wait_cycles(300);
        check_status(5'h02, 5'h02, "FENCE_BUSY with two failing fills outstanding");
        env.fill_hold = 0;
        wait_fence_idle(done_cycle);
        env.model.fence_count++;
      end
      wait_settled(10);
      check_status(5'h10, 5'h10, "FILL_ERROR");
      csr_check(REG_FILL_ERROR_DROPS);
      csr_check(REG_FILL_ERROR_ADDR);
      csr_check(REG_FENCE_COUNT);

      env.push(resident_slice, quad(4, absent_line, 2, 0, 16'hFFFF));
      env.push(table_slice, quad(4, missing, 2, 0, 16'hFFFF));
      wait_settled(10);
      if (fill_reads(bitmap_line) != bitmap_reads + 2 || fill_reads(table_line) != table_reads + 2) begin
        env.fail($sformatf("after failing fills%s, the bitmap line was read %0d times and the table line %0d times, expected 2 each",
                           during ? " during a fence" : "", fill_reads(bitmap_line) - bitmap_reads,
                           fill_reads(table_line) - table_reads));
      end
    end
  endtask

  // Tile k << 10 | set << 2 | b of surface 3, with b chosen for the slice
  function automatic int lru_tile(int slice, int k, int set);
    for (int b = 0; b < 4; b++) begin
      int tile = k << 10 | set << 2 | b;
      if (env.model.slice_of(3, 18'(tile)) == slice) begin
        return tile;
      end
    end
    return 0;
  endfunction

  // One quad on tile k of every slice's set, then the table-line fills that each slice caused
  task automatic lru_step(int tiles[4][4], int k, bit miss, string what);
    int reads[4];

    for (int s = 0; s < 4; s++) begin
      reads[s] = env.fill_reads_by_id[4 + s];
      env.push(s, quad(3, tiles[s][k], env.random.range(0, 1023), env.random.range(0, 3), 16'hFFFF));
    end
    wait_settled(10);
    for (int s = 0; s < 4; s++) begin
      if (env.fill_reads_by_id[4 + s] - reads[s] != int'(miss)) begin
        env.fail($sformatf("translation replacement, slice %0d: %s caused %0d table fills, expected %0d", s, what,
                           env.fill_reads_by_id[4 + s] - reads[s], miss));
      end
    end
  endtask

  // Translation cache replacement, seen at the fill port. Tiles 1 to 3 of a set share the
  // slice's set and one L2 line, so a tile that the slice replaced is read from memory again.
  // Each tested set follows a partner set whose index differs in bit 4 and whose least
  // recently used way is the other one.
  task automatic translation_lru();
    for (int round = 0; round < 2; round++) begin
      int tested[4][4];
      int partner[4][4];

      for (int s = 0; s < 4; s++) begin
        for (int k = 1; k < 4; k++) begin
          tested[s][k] = lru_tile(s, k, (round ? 'hD1 : 'hA1) + 2 * s);
          partner[s][k] = lru_tile(s, k, (round ? 'hC1 : 'hB1) + 2 * s);
          set_tile(3, tested[s][k], KIND_MAPPED);
          set_tile(3, partner[s][k], KIND_MAPPED);
        end
      end

      lru_step(partner, 1, 1, "partner tile 1 into an empty set");
      lru_step(partner, 2, 1, "partner tile 2 into the other way");
      lru_step(partner, 1, 0, "partner tile 1 again");

      lru_step(tested, 1, 1, "tile 1 into an empty set");
      lru_step(tested, 2, 1, "tile 2 into the other way");
      lru_step(tested, 3, 1, "tile 3, replacing tile 1");
      lru_step(tested, 2, 0, "tile 2, kept");
      lru_step(tested, 1, 1, "tile 1, replacing tile 3");
      lru_step(tested, 2, 0, "tile 2, now least recently used but kept");
      lru_step(tested, 3, 1, "tile 3, replacing tile 1 after the hit on tile 2");
      lru_step(tested, 2, 0, "tile 2 once more");
      lru_step(tested, 1, 1, "tile 1, replacing tile 3 again");
    end

    // A quad that its residency line drops at once, while its translation misses, must
    // leave the set's LRU bit alone. Tile 5 of the set is not resident, and tile 5 of the
    // neighbouring set, which shares its residency line, brings that line in first.
    begin
      int tested[4][4];
      int dropped[4][4];

      for (int s = 0; s < 4; s++) begin
        for (int k = 1; k < 4; k++) begin
          tested[s][k] = lru_tile(s, k, 'hE1 + 2 * s);
          set_tile(3, tested[s][k], KIND_MAPPED);
        end
        dropped[s][1] = lru_tile(s, 5, 'hE0 + 2 * s);
        dropped[s][2] = lru_tile(s, 5, 'hE1 + 2 * s);
        set_tile(3, dropped[s][1], KIND_MAPPED);
        set_tile(3, dropped[s][2], KIND_ABSENT);
      end

      lru_step(tested, 1, 1, "tile 1 into an empty set");
      lru_step(tested, 2, 1, "tile 2 into the other way");
      lru_step(dropped, 1, 1, "residency line of tile 5");
      lru_step(dropped, 2, 0, "tile 5, not resident, dropped without a table fill");
      lru_step(tested, 3, 1, "tile 3, replacing tile 1 after the drop");
      lru_step(tested, 2, 0, "tile 2, kept over the drop");
      lru_step(tested, 1, 1, "tile 1, replaced by tile 3");
    end
  endtask

  // Range and unmapped drops, counters, register access, and a fence that unmaps cached tiles

  task automatic test_drops();
    int        s;
    int        tile;
    int        cached[4];

    csr_check(REG_RANGE_DROPS);
    csr_check(REG_UNMAPPED_DROPS);

    // out of range: invalid surface, below the first tile, past the last, relative tile of 2^18
    env.push(0, quad_at(7, 28'h0012340, 0, 0, 16'hFFFF));
    env.push(1, quad_at(0, surface_first[0] - 1, 0, 0, 16'hFFFF));
    env.push(2, quad_at(0, surface_last[0] + 1, 0, 0, 16'hFFFF));
    env.push(3, quad_at(3, surface_first[3] + 28'h40000, 0, 0, 16'hFFFF));
    env.push(3, quad_at(3, surface_first[3] + 28'h3FFFF, 0, 0, 16'hFFFF));
    env.push(0, quad(0, 5, 0, 1, 16'h0000));
    wait_settled(10);
    csr_check(REG_RANGE_DROPS);

    // mixed traffic over mapped, unmapped and non-resident tiles
    for (int k = 0; k < 400; k++) begin
      tile = env.random.range(0, 63);
      s = env.random.chance(10) ? 7 : 0;
      if (s == 7) begin
        env.push(env.random.range(0, 3), quad_at(7, 28'h0012340 + 28'(tile), 0, 0, 16'hFFFF, env.random.range(0, 2)));
      end else begin
        env.push(env.random.range(0, 3), quad(0, tile, env.random.range(0, 15), env.random.range(0, 3),
                                              random_be(), env.random.range(0, 2)));
      end
    end
    wait_settled(30);
    check_counters();

    // one quad on every tile of two surfaces, so that each residency bit of each slice is read
    for (int s2 = 0; s2 < 2; s2++) begin
      for (int t = 0; t < 256; t++) begin
        env.push(env.random.range(0, 3), quad(s2, t, env.random.range(0, 15), env.random.range(0, 3),
                                              16'hFFFF, env.random.range(0, 1)));
      end
    end
    wait_settled(30);
    check_counters();

    // counter writes: no strobe does nothing, any strobe clears
    csr_write(REG_RANGE_DROPS, 32'hFFFF_FFFF, 4'h0);
    csr_write(REG_UNMAPPED_DROPS, 32'hFFFF_FFFF, 4'h0);
    csr_write(REG_FILL_ERROR_DROPS, 32'hFFFF_FFFF, 4'h0);
    csr_write(REG_BLOCKS_WRITTEN, 32'hFFFF_FFFF, 4'h0);
    csr_write(REG_FENCE, FENCE_START, 4'h0);
    check_counters();
    check_status(5'h0F, 5'h00, "no fence after a FENCE write without strobes");
    csr_write(REG_RANGE_DROPS, 32'h0, 4'h2);
    csr_check(REG_RANGE_DROPS);
    csr_write(REG_UNMAPPED_DROPS, 32'h1234_5678);
    csr_check(REG_UNMAPPED_DROPS);
    csr_write(REG_BLOCKS_WRITTEN, 32'h0, 4'h8);
    csr_check(REG_BLOCKS_WRITTEN);

    // register access: byte strobes, unused bits, empty addresses
    csr_write(REG_SURFACE + 12'hF8, 32'hAABB_CCDD, 4'h5);
    csr_check(REG_SURFACE + 12'hF8);
    csr_write(REG_SURFACE + 12'hF0, 32'h7FFF_FFFF);
    csr_check(REG_SURFACE + 12'hF0);
    csr_write(REG_SURFACE + 12'hFC, 32'hFFFF_FFFF, 4'hA);
    csr_check(REG_SURFACE + 12'hFC);
    csr_check(REG_SURFACE + 12'hF4);
    csr_write(12'h018, 32'hFFFF_FFFF);
    csr_write(12'h800, 32'hFFFF_FFFF);
    csr_check(12'h018);
    csr_check(12'h030);
    csr_check(12'h0FC);
    csr_check(12'h200);
    csr_check(12'h800);
    csr_check(12'hFFC);
    csr_check(REG_VERSION);

    // R4: tiles cached on every slice, then unmapped, made non-resident or moved under a fence
    for (int k = 0; k < 4; k++) begin
      cached[k] = find_tile(0, k, KIND_MAPPED, 200, 260);
      for (int r = 0; r < 4; r++) begin
        env.push(k, quad(0, cached[k], r, r, 16'hFFFF));
      end
    end
    wait_settled(20);
    for (int k = 0; k < 4; k++) begin
      env.model.begin_remap(0, 18'(cached[k]));
    end
    set_tile(0, cached[0], KIND_UNMAPPED);
    set_tile(0, cached[1], KIND_ABSENT);
    set_tile(0, cached[2], KIND_MAPPED);
    set_tile(0, cached[3], KIND_UNMAPPED);
    fence();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) begin
        env.push(k, quad(0, cached[k], r, r, 16'hFFFF));
      end
    end
    wait_settled(20);
    check_counters();

    section("stale_residency_bit");
    stale_residency_bit();
  endtask

  // Software zeroes tile-table entries in memory without a fence while each slice holds the
  // tiles' residency line with their bits at 1. The entry fetched on the translation miss is
  // not mapped, so each quad is dropped and counted even though the cached bit says resident.
  // On slices 0 and 2 the bitmap bit is cleared in memory too, and the cached bit is stale.
  task automatic stale_residency_bit();
    int        neighbour[4];
    int        stale[4];
    int        bitmap_reads[4];
    int        table_reads[4];
    bit [31:0] drops_before;
    bit [31:0] drops_after;

    fence();
    wait_settled(10);

    // a stale tile and a neighbour on each slice in one residency line, with the stale tiles'
    // table lines apart from every neighbour's
    for (int s = 0; s < 4; s++) begin
      neighbour[s] = find_tile(0, s, KIND_MAPPED, 384, 448);
    end
    for (int s = 0; s < 4; s++) begin
      stale[s] = -1;
      for (int tile = 384; tile < 448 && stale[s] < 0; tile++) begin
        bit apart = 1;
        foreach (neighbour[n]) begin
          apart &= tile >> 2 != neighbour[n] >> 2;
        end
        if (apart && env.model.slice_of(0, 18'(tile)) == s && kind_of(0, tile) == KIND_MAPPED) begin
          stale[s] = tile;
        end
      end
      if (stale[s] < 0) begin
        env.fail($sformatf("bench: no tile for the stale residency case on slice %0d", s));
        return;
      end
      env.push(s, quad(0, neighbour[s], 0, 0, 16'hFFFF));
    end
    wait_settled(10);

    for (int s = 0; s < 4; s++) begin
      bitmap_reads[s] = env.fill_reads_by_id[s];
      table_reads[s] = env.fill_reads_by_id[4 + s];
      env.memory.write_word({surface_table[0], 12'h000} + 36'(4 * stale[s]), 32'h0);
      if (s % 2 == 0) begin
        env.memory.write_bit({surface_bitmap[0], 12'h000} + 36'(stale[s] >> 3), stale[s] % 8, 1'b0);
      end
      tile_kind[{4'h0, 18'(stale[s])}] = s % 2 == 0 ? KIND_ABSENT : KIND_UNMAPPED;
    end
    csr_read(REG_UNMAPPED_DROPS, drops_before);
    for (int s = 0; s < 4; s++) begin
      env.push(s, quad(0, stale[s], 1, s, 16'hFFFF));
    end
    wait_settled(10);
    csr_read(REG_UNMAPPED_DROPS, drops_after);

    if (drops_after != drops_before + 4) begin
      env.fail($sformatf("UNMAPPED_DROPS went from %0d to %0d for four quads on zeroed entries", drops_before, drops_after));
    end
    csr_check(REG_UNMAPPED_DROPS);
    for (int s = 0; s < 4; s++) begin
      if (env.fill_reads_by_id[s] != bitmap_reads[s]) begin
        env.fail($sformatf("bench: slice %0d read its residency line again, so the cached bit was not used", s));
      end
      if (env.fill_reads_by_id[4 + s] != table_reads[s] + 1) begin
        env.fail($sformatf("slice %0d read %0d table lines for a tile whose entry was not cached, expected 1",
                           s, env.fill_reads_by_id[4 + s] - table_reads[s]));
      end
    end
  endtask

  // Writes to one block from several ports

  // After a fence every accepted quad must have left, so a lost or overtaken quad shows here
  task automatic check_delivered(string what);
    fence();
    wait_settled(10);
    if (env.model.pending_quads() != 0) begin
      env.fail($sformatf("%s: %0d accepted quads did not leave by the end of a fence", what, env.model.pending_quads()));
      env.model.report_pending(4);
    end
  endtask

  task automatic test_order();
    int tiles[4];
    int warm_tiles[$];
    int shared_tile[6];
    int shared_block[6];
    rop_quad q;
    bit [29:0] block;

    for (int s = 0; s < 4; s++) begin
      tiles[s] = find_tile(1, s, KIND_MAPPED, 16);
      warm_tiles.push_back(tiles[s]);
    end
    warm(1, warm_tiles);

    // four ports, one row each of one block, in one cycle
    for (int p = 0; p < 4; p++) begin
      q = quad(1, tiles[0], 5, p, 16'hFFFF);
      env.push(p, q);
    end
    wait_settled(10);
    block = q.block;
    fence();
    wait_settled(10);
    if (env.model.blocks_out_of(block) != 1) begin
      env.fail($sformatf("four rows from four ports in one cycle gave %0d blocks", env.model.blocks_out_of(block)));
    end

    // four ports on the same row in one cycle: any of them may win
    for (int p = 0; p < 4; p++) begin
      q = quad(1, tiles[1], 6, 0, 16'hFFFF);
      env.push(p, q);
    end
    wait_settled(10);
    block = q.block;
    fence();
    wait_settled(10);
    if (env.model.blocks_out_of(block) != 1) begin
      env.fail($sformatf("one row from four ports in one cycle gave %0d blocks", env.model.blocks_out_of(block)));
    end

    // two and three ports taking turns on one block a few cycles apart
    for (int k = 0; k < 8; k++) begin
      int s = k % 4;
      env.push(3, quad(1, tiles[s], 40 + k, 0, 16'hFFFF, 0));
      env.push(0, quad(1, tiles[s], 40 + k, 3, 16'hFFFF, 3));
      env.push(2, quad(1, tiles[s], 40 + k, 3, 16'hFFFF, 5));
      env.push(2, quad(1, tiles[s], 40 + k, 2, 16'hFFFF, 1));
      env.push(3, quad(1, tiles[s], 40 + k, 1, 16'hFFFF, 7));
      env.push(1, quad(1, tiles[s], 40 + k, 0, 16'hFFFF, 9));
      wait_settled(10);
    end
    for (int k = 0; k < 8; k++) begin
      int s = k % 4;
      env.push(0, quad(1, tiles[s], 50 + k, 3, 16'hFFFF, 0));
      env.push(1, quad(1, tiles[s], 50 + k, 0, 16'hFFFF, 1));
      env.push(2, quad(1, tiles[s], 50 + k, 3, 16'h0A80, 3));
      wait_settled(10);
    end
    check_delivered("ports taking turns on one block");

    // the same row from two ports a few cycles apart, while the other two keep the slice's
    // queue full
    for (int k = 0; k < 36; k++) begin
      int first = k % 4;
      int second = (first + 1 + (k / 4) % 3) % 4;
      int spacing = 1 + k / 12;
      int s = k % 4;
      for (int p = 0; p < 4; p++) begin
        if (p != first && p != second) begin
          for (int i = 0; i < 24; i++) begin
            env.push(p, quad(1, tiles[s], 100 + 30 * p + i, i % 4, 16'hFFFF));
          end
        end
      end
      env.push(first, quad(1, tiles[s], 60 + k, 0, 16'hFFFF, 12));
      env.push(second, quad(1, tiles[s], 60 + k, 0, 16'hFFFF, 12 + spacing));
      wait_settled(10);
    end
    check_delivered("same row from two ports behind a full queue");

    // A port holds quads for a busy slice and then takes one for another slice; a second port
    // writes the same row of that block right after that transfer and must not overtake it.
    for (int k = 0; k < 16; k++) begin
      int     held = k % 4;
      int     other = (k + 1) % 4;
      int     busy = k % 4;
      int     target = (busy + 1 + (k / 4) % 3) % 4;
      longint taken = env.port_accepted[held] + 4;
      for (int p = 0; p < 4; p++) begin
        if (p != held && p != other) begin
          for (int i = 0; i < 24; i++) begin
            env.push(p, quad(1, tiles[busy], 200 + 30 * p + i, i % 4, 16'hFFFF));
          end
        end
      end
      for (int i = 0; i < 3; i++) begin
        env.push(held, quad(1, tiles[busy], 190 + i, i, 16'hFFFF, i == 0 ? 6 : 0));
      end
      env.push(held, quad(1, tiles[target], 80 + k, 0, 16'hFFFF));
      while (env.port_accepted[held] < taken) begin
        @(negedge core_clk);
      end
      env.push(other, quad(1, tiles[target], 80 + k, 0, 16'hFFFF));
      wait_settled(10);
    end
    check_delivered("same row from two ports, one held behind a busy slice");

    // A quad offered after the slice has reported an earlier quad of its block lands after it,
    // even with two other ports keeping that slice busy
    for (int k = 0; k < 8; k++) begin
      int      s = k % 4;
      rop_quad first = quad(1, tiles[s], 90 + k, k % 4, 16'hFFFF, 6);
      longint  taken = env.port_accepted[0] + 1;
      for (int i = 0; i < 24; i++) begin
        env.push(1, quad(1, tiles[s], 250 + i, i % 4, 16'hFFFF));
        env.push(3, quad(1, tiles[s], 280 + i, i % 4, 16'hFFFF));
      end
      env.push(0, first);
      while (env.port_accepted[0] < taken || env.model.caught_up[s] <= first.cycle) begin
        @(negedge core_clk);
      end
      env.push(2, quad(1, tiles[s], 90 + k, k % 4, 16'hFFFF));
      wait_settled(10);
    end
    check_delivered("a quad offered after the slice reported the earlier one");

    section("alias_same_slice");
    alias_same_slice();

    // a few blocks shared by every port, whole and write-through quads, with and without gaps
    for (int i = 0; i < 6; i++) begin
      shared_tile[i] = tiles[i < 2 ? 0 : i < 4 ? 1 : i - 2];
      shared_block[i] = 20 + i;
    end
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 80; k++) begin
        for (int p = 0; p < 4; p++) begin
          int i = env.random.range(0, 5);
          bit [15:0] be = env.random.chance(70) ? 16'hFFFF : random_be();
          env.push(p, quad(1, shared_tile[i], shared_block[i], env.random.range(0, 3), be,
                           round == 0 ? 0 : env.random.range(0, 3)));
        end
      end
      wait_settled(10);
    end
  endtask

  // Two tile keys of one slice share a PFN (surface 1 tile a and surface 2 tile b), set up
  // under a fence. Quads through both keys on one block from one port merge and leave in port
  // order. Then every port writes the shared blocks through either key.
  task automatic alias_same_slice();
    int        a = find_tile(1, 0, KIND_MAPPED, 448, 512);
    int        slice = env.model.slice_of(1, 18'(a));
    int        b = find_tile(2, slice, KIND_MAPPED, 192, 256);
    bit [19:0] pfn = new_pfn();
    rop_quad   q[$];
    bit [29:0] block;
    int        mark;

    env.model.begin_remap(1, 18'(a));
    env.model.begin_remap(2, 18'(b));
    set_tile_pfn(1, a, pfn);
    set_tile_pfn(2, b, pfn);
    fence();
    wait_settled(10);

    // a, b on one row; a write-through through b; then a and b on two other rows
    mark = env.model.departures.size();
    q.push_back(quad(1, a, 7, 0, 16'hFFFF));
    q.push_back(quad(2, b, 7, 0, 16'hFFFF));
    q.push_back(quad(2, b, 7, 1, 16'h0FF1));
    q.push_back(quad(1, a, 7, 2, 16'hFFFF));
    q.push_back(quad(2, b, 7, 3, dwords(4'h5)));
    foreach (q[i]) begin
      env.push(0, q[i]);
    end
    wait_settled(10);
    block = q[0].block;
    if (q[1].block != block || q[3].block != block) begin
      env.fail($sformatf("bench: the two keys give blocks %h and %h", block, q[1].block));
    end
    fence();
    wait_settled(10);
    if (departure_count(block, mark) != 3) begin
      env.fail($sformatf("quads through two aliases on block %h gave %0d blocks, expected 3", block, departure_count(block, mark)));
    end
    check_block("aliases, merged row", block, 0, mark, q[0:1]);
    check_block("aliases, write-through", block, 1, mark, q[2:2]);
    check_block("aliases, two rows", block, 2, mark, q[3:4]);

    // all ports on four blocks, either key, whole and partial quads
    for (int k = 0; k < 40; k++) begin
      for (int p = 0; p < 4; p++) begin
        bit [15:0] be = env.random.chance(75) ? 16'hFFFF : random_be();
        if (env.random.chance(50)) begin
          env.push(p, quad(1, a, 8 + env.random.range(0, 3), env.random.range(0, 3), be, env.random.range(0, 2)));
        end else begin
          env.push(p, quad(2, b, 8 + env.random.range(0, 3), env.random.range(0, 3), be, env.random.range(0, 2)));
        end
      end
    end
    wait_settled(10);
    check_delivered("quads through two aliases from every port");
  endtask

  // Deliberately breaks the alias rule, to see the stimulus check fail: surface 0 tile 5 goes to
  // slice 0 and surface 1 tile 5 to slice 1, and both are given one PFN. Expected to end in
  // BENCH FAIL, which is why this run is not in the regular list.
  task automatic test_alias_illegal();
    bit [19:0] pfn = new_pfn();

    section("alias_illegal");
    set_tile_pfn(0, 5, pfn);
    set_tile_pfn(1, 5, pfn);
    env.push(0, quad(0, 5, 3, 0, 16'hFFFF));
    wait_settled(10);
    env.push(1, quad(1, 5, 3, 1, 16'hFFFF));
    wait_settled(10);
  endtask

  // Fences in mid-traffic: outstanding fills, queued, HOLD and RELEASE, remapping

  task automatic test_fence();
    int        stable[$];
    int        moved[4];
    int        warm_tiles[$];
    bit [31:0] status;
    longint    accepted;
    longint    done_cycle;

    for (int tile = 0; tile < 64; tile++) begin
      warm_tiles.push_back(tile);
    end
    warm(0, warm_tiles);
    for (int s = 0; s < 4; s++) begin
      moved[s] = find_tile(0, s, KIND_MAPPED, 128, 192);
      for (int r = 0; r < 4; r++) begin
        env.push(s, quad(0, moved[s], r, r, 16'hFFFF));
      end
    end
    for (int k = 0; k < 16; k++) begin
      env.push(k % 4, quad(4, k, 0, k % 4, 16'hFFFF));
    end
    wait_settled(10);
    start_background(0, 0, 64);
    wait_cycles(150);

    // plain fence in mid-traffic
    fence();
    wait_cycles(50);

    section("fence_waiting_miss");
    fence_waiting_miss();

    // back to back: the second START is queued behind the first
    env.sink_stop[0] = 1;
    env.sink_stop[1] = 1;
    wait_cycles(30);
    fence_start();
    wait_cycles(10);
    fence_start();
    check_status(5'h0A, 5'h0A, "FENCE_BUSY and FENCE_QUEUED");
    env.sink_stop[0] = 0;
    env.sink_stop[1] = 0;
    wait_fence_idle(done_cycle);
    env.model.fence_count += 2;
    csr_check(REG_FENCE_COUNT);

    // HOLD keeps the west ports closed; the descriptor of surface 4 changes meanwhile
    fence_start(1);
    do begin
      csr_read(REG_STATUS, status);
    end while (status[STATUS_FENCE_BUSY]);
    if (!status[STATUS_FENCE_HELD]) begin
      env.fail($sformatf("STATUS %h after a fence with HOLD completed", status));
    end
    env.model.fence_count++;
    accepted = env.model.quads_accepted;
    wait_cycles(60);
    if (env.model.quads_accepted != accepted) begin
      env.fail($sformatf("%0d quads accepted while the fence was held", env.model.quads_accepted - accepted));
    end
    for (int tile = 0; tile < 16; tile++) begin
      env.model.begin_remap(4, 18'(tile));
    end
    surface_last[4] = surface_first[4] + 28'd63;
    surface_table[4] = 24'h140A05;
    for (int tile = 0; tile < 64; tile++) begin
      set_tile(4, tile, KIND_MAPPED);
    end
    csr_write(REG_SURFACE + 12'h44, {4'h0, surface_last[4]});
    csr_write(REG_SURFACE + 12'h48, {8'h00, surface_table[4]});
    fence_release();
    check_status(5'h04, 5'h00, "FENCE_HELD clear after RELEASE");
    for (int k = 0; k < 24; k++) begin
      env.push(k % 4, quad(4, 4 * k, 0, k % 4, 16'hFFFF));
    end
    wait_cycles(100);

    // remap in mid-traffic: traffic to the moved tiles stops, memory changes, the fence runs
    for (int s = 0; s < 4; s++) begin
      env.model.begin_remap(0, 18'(moved[s]));
    end
    set_tile(0, moved[0], KIND_MAPPED);
    set_tile(0, moved[1], KIND_UNMAPPED);
    set_tile(0, moved[2], KIND_ABSENT);
    set_tile(0, moved[3], KIND_MAPPED);
    fence();
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 4; r++) begin
        env.push(s, quad(0, moved[s], r, r, 16'hFFFF));
      end
    end
    wait_cycles(100);

    // RELEASE with no held fence changes nothing
    csr_write(REG_FENCE, FENCE_RELEASE);
    check_status(5'h0E, 5'h00, "no fence state after a stray RELEASE");
    csr_check(REG_FENCE_COUNT);
    wait_cycles(50);

    section("fence_queued_start");
    fence_queued_start();
    section("fence_l2_fill_after_walk");
    fence_l2_fill_after_walk();
    section("hold_fence_drains_first");
    hold_fence_drains_first();
    section("fence_miss_during_fence");
    fence_miss_during_fence();
    section("fence_close_after_cycle4");
    fence_close_after_cycle4();
    section("hold_descriptor_behind_queued_start");
    hold_descriptor_behind_queued_start();
  endtask

  // R3 and the held quad. When the fence starts, a quad on slice 1 waits for a residency fill
  // and a quad on slice 2 for a table fill, and software has made the first tile non-resident
  // and moved the second. Both fills are held past the fence's own walk, so only they keep the
  // fence busy. Each quad is looked up again after the fence under the new mapping, which
  // reads its line a second time.
  task automatic fence_waiting_miss();
    int        absent = find_tile(2, 1, KIND_MAPPED, 200, 256);
    int        absent_next = find_tile(2, 1, KIND_MAPPED, absent + 1, 256);
    int        neighbour = find_tile(2, 2, KIND_MAPPED, 64, 128);
    int        moved = -1;
    bit [35:0] bitmap_line = bitmap_line_addr(2, absent);
    bit [35:0] table_line;
    int        bitmap_reads;
    int        table_reads;
    rop_quad   waiting[2];
    rop_quad   watched[$];
    longint    done_cycle;

    // The moved tile's residency line is cached and its table line is not. Its bitmap is read
    // at another address than the first tile's, so that each count below sees one quad.
    for (int tile = 64; tile < 128 && moved < 0; tile++) begin
      if (env.model.slice_of(2, 18'(tile)) == 2 && kind_of(2, tile) == KIND_MAPPED && tile >> 2 != neighbour >> 2) begin
        moved = tile;
      end
    end
    table_line = table_line_addr(2, moved);
    watched.push_back(quad(2, neighbour, 0, 0, 16'hFFFF));
    env.push(2, watched[0]);
    wait_events(watched);

    bitmap_reads = fill_reads(bitmap_line);
    table_reads = fill_reads(table_line);
    env.fill_hold_addr.push_back(bitmap_line);
    env.fill_hold_addr.push_back(table_line);
    waiting[0] = quad(2, absent, 0, 0, 16'hFFFF);
    waiting[1] = quad(2, moved, 0, 0, 16'hFFFF);
    foreach (waiting[i]) begin
      waiting[i].lookup_after_fence = 1;
      env.push(i + 1, waiting[i]);
    end

    // quads queued behind the waiting ones, on tiles that keep their mapping
    watched.push_back(quad(2, absent_next, 1, 1, 16'hFFFF));
    env.push(1, watched[$]);
    watched.push_back(quad(2, neighbour, 1, 1, 16'hFFFF));
    env.push(2, watched[$]);
    watched.push_back(waiting[0]);
    watched.push_back(waiting[1]);
    while (fill_reads(bitmap_line) == bitmap_reads || fill_reads(table_line) == table_reads) begin
      @(negedge core_clk);
    end

    env.model.begin_remap(2, 18'(absent));
    env.model.begin_remap(2, 18'(moved));
    set_tile(2, absent, KIND_ABSENT);
    set_tile(2, moved, KIND_MAPPED);
    fence_start();
    wait_cycles(350);
    check_status(5'h02, 5'h02, "FENCE_BUSY with fills outstanding");
    csr_check(REG_FENCE_COUNT);
    env.fill_hold_addr.delete();
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    env.model.fence_complete(done_cycle);
    wait_events(watched);

    if (fill_reads(bitmap_line) != bitmap_reads + 2 || fill_reads(table_line) != table_reads + 2) begin
      env.fail($sformatf("the quads that waited for fills at the fence read their lines %0d and %0d times, expected 2 each (looked up again after the fence)",
                         fill_reads(bitmap_line) - bitmap_reads, fill_reads(table_line) - table_reads));
    end
    if (waiting[0].outcome != OUTCOME_UNMAPPED || waiting[1].outcome != OUTCOME_MERGE) begin
      env.fail($sformatf("the quads held at the fence ended %s and %s, expected a drop and a merge",
                         waiting[0].outcome.name(), waiting[1].outcome.name()));
    end
    wait_cycles(50);
  endtask

  // START with HOLD, then a second START while the first runs. Both run, and the west ports stay
  // closed from the queued fence until RELEASE.
  task automatic fence_queued_start();
    bit [31:0] status;
    longint    accepted;

    env.sink_stop[0] = 1;
    env.sink_stop[1] = 1;
    wait_cycles(30);
    fence_start(1);
    wait_cycles(10);
    fence_start();
    check_status(5'h0E, 5'h0A, "FENCE_BUSY and FENCE_QUEUED, not yet held");
    accepted = env.model.quads_accepted;
    env.sink_stop[0] = 0;
    env.sink_stop[1] = 0;
    do begin
      csr_read(REG_STATUS, status);
    end while (status[STATUS_FENCE_BUSY]);
    env.model.fence_count += 2;
    csr_check(REG_FENCE_COUNT);
    if (!status[STATUS_FENCE_HELD] || status[STATUS_FENCE_QUEUED]) begin
      env.fail($sformatf("STATUS %h after a held fence and a queued one completed", status));
    end

    wait_cycles(60);
    if (env.model.quads_accepted != accepted) begin
      env.fail($sformatf("%0d quads accepted between the queued START and RELEASE", env.model.quads_accepted - accepted));
    end
    fence_release();
    check_status(5'h0E, 5'h00, "no fence state after RELEASE");
    wait_cycles(60);
    if (env.model.quads_accepted == accepted) begin
      env.fail("no quad accepted after RELEASE");
    end
  endtask

  // A table fill for one slice is held past the L2 walk while software remaps two other tiles of
  // that table line. After the fence, those tiles must be translated from memory again.
  task automatic fence_l2_fill_after_walk();
    int        first = -1;
    int        neighbour = -1;
    int        waiting_slice;
    bit [35:0] line;
    int        reads;
    rop_quad   waiting;
    rop_quad   moved;
    longint    done_cycle;

    stop_background();
    wait_settled(10);

    // a table line of surface 1 whose four tiles are mapped, and a tile of the first one's
    // residency line in another table line
    for (int tile = 256; tile < 448 && first < 0; tile += 4) begin
      if (kind_of(1, tile) == KIND_MAPPED && kind_of(1, tile + 1) == KIND_MAPPED && kind_of(1, tile + 2) == KIND_MAPPED) begin
        first = tile;
      end
    end
    waiting_slice = env.model.slice_of(1, 18'(first));
    for (int tile = first & ~63; tile < (first & ~63) + 64 && neighbour < 0; tile++) begin
      if (env.model.slice_of(1, 18'(tile)) == waiting_slice && kind_of(1, tile) == KIND_MAPPED && tile >> 2 != first >> 2) begin
        neighbour = tile;
      end
    end
    if (first < 0 || neighbour < 0) begin
      env.fail("bench: no table line for the L2 fence case");
      return;
    end
    env.push(0, quad(1, neighbour, 0, 0, 16'hFFFF));
    wait_settled(10);

    line = table_line_addr(1, first);
    reads = fill_reads(line);
    env.fill_hold_addr.push_back(line);
    waiting = quad(1, first, 1, 0, 16'hFFFF);
    waiting.lookup_after_fence = 1;
    env.push(0, waiting);
    while (fill_reads(line) == reads) begin
      @(negedge core_clk);
    end

    env.model.begin_remap(1, 18'(first + 1));
    env.model.begin_remap(1, 18'(first + 2));
    set_tile(1, first + 1, KIND_MAPPED);
    set_tile(1, first + 2, KIND_UNMAPPED);
    fence_start();
    wait_cycles(300);
    check_status(5'h02, 5'h02, "FENCE_BUSY with a table fill held past the L2 walk");
    env.fill_hold_addr.delete();
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    env.model.fence_complete(done_cycle);

    // the held read and at least one after the fence, by the waiting quad or the moved ones
    moved = quad(1, first + 1, 2, 0, 16'hFFFF);
    env.push(1, moved);
    env.push(2, quad(1, first + 2, 2, 0, 16'hFFFF));
    wait_settled(10);
    if (fill_reads(line) < reads + 2) begin
      env.fail("after the fence, the remapped table line was not read again, so the L2 kept the line fetched before the remap");
    end
    check_counters();
  endtask

  // START with HOLD while quads wait at the west ports, in a full input queue and behind a
  // held residency fill. Every quad accepted before the ports close must be written under the
  // old table before the fence goes on, and a descriptor write issued while the fence runs
  // must wait for its completion. Software then moves surface 0 to a new table in the hold.
  task automatic hold_fence_drains_first();
    int        flood[$];
    int        waiting_tile = find_tile(2, 3, KIND_MAPPED, 64, 128);
    int        behind_tile = find_tile(2, 3, KIND_MAPPED, waiting_tile + 1, 128);
    bit [35:0] line = bitmap_line_addr(2, waiting_tile);
    int        reads = fill_reads(line);
    rop_quad   sent[$];
    bit [23:0] new_table = 24'h160C07;
    bit        write_done = 0;
    bit [31:0] status;
    longint    accepted;
    int        waited = 0;

    stop_background();
    wait_settled(10);
    for (int i = 0; i < 3; i++) begin
      flood.push_back(find_tile(0, 0, KIND_MAPPED, i == 0 ? 192 : flood[i - 1] + 1, 256));
    end
    warm(0, flood);

    // a quad waiting for its fill on slice 3, three queued behind it, and three ports on slice 0
    env.fill_hold_addr.push_back(line);
    sent.push_back(quad(2, waiting_tile, 0, 0, 16'hFFFF));
    env.push(3, sent[0]);
    while (fill_reads(line) == reads) begin
      @(negedge core_clk);
    end
    for (int k = 0; k < 3; k++) begin
      sent.push_back(quad(2, behind_tile, k, k, 16'hFFFF));
      env.push(3, sent[$]);
    end
    for (int p = 0; p < 3; p++) begin
      for (int k = 0; k < 40; k++) begin
        sent.push_back(quad(0, flood[p], 40 * p + k, k % 4, 16'hFFFF));
        env.push(p, sent[$]);
      end
    end
    wait_cycles(20);

    fence_start(1);
    wait_cycles(HOLD_CLOSE_CYCLES);
    accepted = env.model.quads_accepted;

    // the new table is written now but read only once the descriptor write has been applied
    for (int tile = 0; tile < 512; tile++) begin
      env.model.begin_remap(0, 18'(tile));
    end
    surface_table[0] = new_table;
    for (int tile = 0; tile < 512; tile++) begin
      set_tile(0, tile, kind_of(0, tile));
    end
    fork
      begin
        csr_write(REG_SURFACE + 12'h008, {8'h00, new_table});
        write_done = 1;
      end
    join_none

    wait_cycles(400);
    if (write_done) begin
      env.fail($sformatf("SURF_TABLE[0] write answered at cycle %0d while the fence with HOLD still waited for a quad", u_csr.b_cycle));
    end
    env.fill_hold_addr.delete();
    while (!write_done && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!write_done) begin
      env.fail("SURF_TABLE[0] write not answered 2000 cycles after the held fill was released");
      end_run();
    end
    env.model.fence_count++;

    // B follows the completion, and nothing is left in the unit during the hold
    csr_read(REG_STATUS, status);
    if (!status[STATUS_FENCE_HELD] || status[STATUS_FENCE_BUSY]) begin
      env.fail($sformatf("STATUS %h right after the held descriptor write was answered, expected FENCE_HELD and not FENCE_BUSY", status));
    end
    if (env.model.slice_events_due() != 0 || env.model.pending_quads() != 0) begin
      env.fail($sformatf("in the hold, %0d quads still owe a merge or drop event and %0d have not left",
                         env.model.slice_events_due(), env.model.pending_quads()));
      env.model.report_pending(4);
    end
    foreach (sent[i]) begin
      if (sent[i].accepted && sent[i].event_cycle >= u_csr.b_cycle) begin
        env.fail($sformatf("quad %0d, accepted at cycle %0d, was written at cycle %0d, after the descriptor write's B response",
                           sent[i].serial, sent[i].cycle, sent[i].event_cycle));
      end
    end
    if (env.model.quads_accepted != accepted) begin
      env.fail($sformatf("%0d quads accepted after the west ports closed", env.model.quads_accepted - accepted));
    end
    csr_check(REG_SURFACE + 12'h008);
    csr_check(REG_FENCE_COUNT);

    // the quads still at the ports go on under the new table
    fence_release();
    wait_settled(20);
    if (env.model.quads_accepted == accepted) begin
      env.fail("no quad accepted after RELEASE");
    end
  endtask

  // Fill reads logged for the fence sections

  typedef struct {
    bit [35:0] addr;
    longint    cycle;
  } fill_read_t;

  bit         fill_log_on = 0;
  fill_read_t fill_log[$];

  always @(posedge core_clk) begin
    if (fill_log_on && core_rst_n && fill_arvalid && fill_arready) begin
      fill_log.push_back('{addr: fill_araddr, cycle: env.cycle});
    end
  end

  function automatic int logged_reads(bit [35:0] addr, longint from, longint to);
    int count = 0;
    foreach (fill_log[i]) begin
      count += int'(fill_log[i].addr == addr && fill_log[i].cycle >= from && fill_log[i].cycle <= to);
    end
    return count;
  endfunction

  // Offsets of a quad's transfer from the FENCE.START write. The write counts from the later
  // of its AW and W transfers, because the register file sees it only then. The fence starts
  // two cycles later, so a quad taken at offset -3 is issued to the lookup in the cycle before
  // fence_req reaches its slice, one at -4 is looked up before the start and one at -2 stays
  // in the input queue.
  localparam int OFFSET_FIRST = -4;
  localparam int OFFSET_LAST = -2;
  localparam int OFFSET_LOOKUP_AT_START = -3;
  localparam int OFFSET_ROUNDS = 8;

  // Pushes the quad and writes FENCE.START so that the transfer falls at the wanted offset. The
  // write starts on a ctrl_clk edge with both channels at once, and the push is moved by whole
  // ctrl_clk cycles to keep that phase, so lag carries the last round's distance from the push
  // to the write.
  task automatic fence_at_offset(int port, rop_quad q, int wanted, inout int lag, output int offset);
    int     lead = lag + wanted;
    int     delay = lead < 0 ? 2 * ((1 - lead) / 2) : 0;
    longint start_cycle;

    wait_settled(5);
    u_csr.order_override = 0;
    u_csr.tick();
    q.gap = lead + delay;
    env.push(port, q);
    wait_cycles(delay);
    fence_start();
    u_csr.order_override = -1;
    while (!q.accepted) begin
      @(negedge core_clk);
    end
    start_cycle = u_csr.aw_cycle > fence_w_cycle ? u_csr.aw_cycle : fence_w_cycle;
    offset = int'(q.cycle - start_cycle);
    lag = lead - offset;
  endtask

  // A quad whose lines are not cached reaches the lookup around the start of a fence. Each
  // round has a fence of its own, which also clears the lines of the round before. A quad
  // looked up after the fence started must raise no fill until the fence has completed, and
  // then reads each line once and ends under the new table entry. A last round at offset -3
  // unmaps the tile, so that quad must be dropped.
  task automatic fence_miss_during_fence();
    bit seen[int];
    bit dropped_seen = 0;
    int wanted = OFFSET_FIRST;
    int lag = 2;

    stop_background();
    wait_settled(10);
    fence();
    env.fill_latency_min = 30;
    env.fill_latency_max = 30;
    fill_log_on = 1;

    for (int round = 0; round < OFFSET_ROUNDS && !dropped_seen; round++) begin
      int        slice = round % 4;
      int        tile = find_tile(1, slice, KIND_MAPPED, 64 * (round % 8), 64 * (round % 8) + 64);
      bit        last = wanted > OFFSET_LAST;
      int        kind = last ? KIND_UNMAPPED : KIND_MAPPED;
      bit [35:0] bitmap_line = bitmap_line_addr(1, tile);
      bit [35:0] table_line = table_line_addr(1, tile);
      rop_quad   q = quad(1, tile, 7, round % 4, 16'hFFFF);
      longint    done_cycle;
      longint    busy_cycle;
      int        offset;
      int        during;

      // software changes the entry before it writes START
      set_tile(1, tile, kind);
      q.lookup_after_fence = 1;
      fill_log.delete();
      fence_at_offset(slice, q, last ? OFFSET_LOOKUP_AT_START : wanted, lag, offset);
      wait_fence_idle(done_cycle);
      busy_cycle = fence_busy_ar_cycle;
      env.model.fence_count++;
      env.model.fence_complete(done_cycle);
      wait_events('{q});
      wait_settled(10);
      dropped_seen = last && offset == OFFSET_LOOKUP_AT_START;
      seen[offset] = 1;
      while (seen.exists(wanted)) begin
        wanted++;
      end

      during = logged_reads(bitmap_line, q.cycle, busy_cycle) + logged_reads(table_line, q.cycle, busy_cycle);
      $display("fence_miss_during_fence: offset %0d, %0d line reads during the fence, quad %s after it",
               offset, during, q.outcome.name());
      if (offset >= OFFSET_LOOKUP_AT_START && during != 0) begin
        env.fail($sformatf("quad %0d taken %0d cycles from the START write raised a fill while the fence ran (W at %0d, still busy at %0d)",
                           q.serial, offset, fence_w_cycle, busy_cycle));
      end
      if (logged_reads(bitmap_line, busy_cycle + 1, cycle_count) != 1 || logged_reads(table_line, busy_cycle + 1, cycle_count) != 1) begin
        env.fail($sformatf("quad %0d at offset %0d read its residency line %0d times and its table line %0d times after the fence, expected once each",
                           q.serial, offset, logged_reads(bitmap_line, busy_cycle + 1, cycle_count),
                           logged_reads(table_line, busy_cycle + 1, cycle_count)));
      end
      if (q.event_cycle <= busy_cycle) begin
        env.fail($sformatf("quad %0d at offset %0d ended at cycle %0d, while the fence still ran", q.serial, offset, q.event_cycle));
      end
      if (q.outcome != (kind == KIND_MAPPED ? OUTCOME_MERGE : OUTCOME_UNMAPPED)) begin
        env.fail($sformatf("quad %0d at offset %0d ended %s under the new entry", q.serial, offset, q.outcome.name()));
      end
    end

    if (!seen.exists(OFFSET_LOOKUP_AT_START) || !dropped_seen) begin
      env.fail($sformatf("bench: fence_miss_during_fence did not take both its quads at offset %0d", OFFSET_LOOKUP_AT_START));
    end
    fill_log_on = 0;
    fill_log.delete();
    env.fill_latency_min = 4;
    env.fill_latency_max = 12;
  endtask

  // A partial block is open when a quad on the same block, with its lines cached, reaches the
  // lookup around the start of a fence. A quad past the input queue at the start merges under
  // the cached mapping, and the fence closes the block and sends it before it completes. A
  // later quad on that block must open a new one, so no entry stays open over the fence.
  task automatic fence_close_after_cycle4();
    bit seen[int];
    int wanted = OFFSET_FIRST;
    int lag = 2;

    stop_background();
    wait_settled(10);

    for (int round = 0; round < OFFSET_ROUNDS - 2 && wanted <= OFFSET_LAST; round++) begin
      int      slice = round % 4;
      int      tile = find_tile(0, slice, KIND_MAPPED, 256 + 8 * round, 512);
      int      block = 700 + round;
      rop_quad opener = quad(0, tile, block, 0, dwords(4'h1));
      rop_quad late = quad(0, tile, block, 1, 16'hFFFF);
      rop_quad after = quad(0, tile, block, 2, 16'hFFFF);
      rop_quad first_block[$];
      rop_quad second_block[$];
      longint  done_cycle;
      longint  busy_cycle;
      int      mark;
      int      index;
      int      offset;
      bit      merged;

      env.push(slice, opener);
      wait_events('{opener});
      mark = env.model.departures.size();
      fence_at_offset(slice, late, wanted, lag, offset);
      wait_fence_idle(done_cycle);
      busy_cycle = fence_busy_ar_cycle;
      env.model.fence_count++;
      env.model.fence_complete(done_cycle);
      wait_events('{late});
      seen[offset] = 1;
      while (seen.exists(wanted)) begin
        wanted++;
      end

      // the block as it left in the fence, before the completion was seen
      merged = late.event_cycle <= busy_cycle;
      index = departure_index(opener.block, 0, mark);
      $display("fence_close_after_cycle4: offset %0d, quad %s the fence", offset, merged ? "merged in" : "held over");
      first_block.push_back(opener);
      if (merged) begin
        first_block.push_back(late);
      end else begin
        second_block.push_back(late);
      end
      check_block($sformatf("fence_close_after_cycle4 offset %0d, block sent by the fence", offset), opener.block, 0, mark,
                  first_block);
      if (index >= 0 && env.model.departures[index].cycle >= done_cycle) begin
        env.fail($sformatf("block %h left at cycle %0d, after STATUS showed the fence complete at %0d", opener.block,
                           env.model.departures[index].cycle, done_cycle));
      end
      if (offset <= OFFSET_LOOKUP_AT_START && !merged) begin
        env.fail($sformatf("quad %0d taken %0d cycles from the START write, past the input queue at the start, was held over the fence",
                           late.serial, offset));
      end
      if (offset > OFFSET_LOOKUP_AT_START && merged) begin
        env.fail($sformatf("quad %0d taken %0d cycles from the START write, in the input queue at the start, merged before completion",
                           late.serial, offset));
      end

      // nothing of the old entry is open after the fence
      env.push(slice, after);
      second_block.push_back(after);
      wait_events('{after});
      fence();
      check_block($sformatf("fence_close_after_cycle4 offset %0d, block after the fence", offset), opener.block, 1, mark,
                  second_block);
      if (departure_count(opener.block, mark) != 2) begin
        env.fail($sformatf("block %h left %0d times over two fences, expected twice", opener.block,
                           departure_count(opener.block, mark)));
      end
    end

    if (!seen.exists(OFFSET_LOOKUP_AT_START)) begin
      env.fail($sformatf("bench: no round of fence_close_after_cycle4 took its quad at offset %0d", OFFSET_LOOKUP_AT_START));
    end
  endtask

  // A START without HOLD runs, held up by stopped east ports, when software writes START with
  // HOLD and then SURF_TABLE[2] while quads of surface 2 keep coming. The queued fence with
  // HOLD must hold the descriptor write until it completes, so every quad accepted before the
  // west ports close is translated through the old table.
  task automatic hold_descriptor_behind_queued_start();
    bit [23:0] new_table = 24'h1A0E03;
    bit        write_done = 0;
    bit [31:0] status;
    longint    accepted;
    longint    answered;
    int        waited = 0;
    int        new_reads = 0;
    rop_quad   watched[$];

    stop_background();
    wait_settled(10);
    start_background(2, 0, 64);
    wait_cycles(100);

    env.sink_stop[0] = 1;
    env.sink_stop[1] = 1;
    wait_cycles(20);
    fence_start();
    check_status(5'h0E, 5'h02, "FENCE_BUSY alone for the first fence");

    // queued START with HOLD, which closes the west ports only when it begins
    csr_write(REG_FENCE, FENCE_START | FENCE_HOLD);
    check_status(5'h0E, 5'h0A, "FENCE_BUSY and FENCE_QUEUED behind the running fence");

    surface_table[2] = new_table;
    for (int tile = 0; tile < 256; tile++) begin
      set_tile(2, tile, kind_of(2, tile));
    end
    fill_log.delete();
    fill_log_on = 1;
    fork
      begin
        csr_write(REG_SURFACE + 12'h028, {8'h00, new_table});
        write_done = 1;
      end
    join_none

    wait_cycles(80);
    if (write_done) begin
      env.fail($sformatf("SURF_TABLE[2] answered at cycle %0d while the first fence still ran and the START with HOLD was queued",
                         u_csr.b_cycle));
    end
    env.sink_stop[0] = 0;
    env.sink_stop[1] = 0;
    while (!write_done && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!write_done) begin
      env.fail("SURF_TABLE[2] write not answered 3000 cycles after the east ports were released");
      end_run();
    end
    answered = u_csr.b_cycle;
    accepted = env.model.quads_accepted;
    env.model.fence_count += 2;

    // both fences complete, the unit empty and the old table the only one read
    csr_read(REG_STATUS, status);
    if ((status & 32'h0E) != 32'h04) begin
      env.fail($sformatf("STATUS %h right after the held SURF_TABLE[2] write was answered, expected FENCE_HELD alone", status));
    end
    if (env.model.slice_events_due() != 0 || env.model.pending_quads() != 0) begin
      env.fail($sformatf("at the SURF_TABLE[2] response, %0d quads still owe a merge or drop event and %0d have not left",
                         env.model.slice_events_due(), env.model.pending_quads()));
      env.model.report_pending(4);
    end
    foreach (fill_log[i]) begin
      if (fill_log[i].addr >> 12 == 36'(new_table) && fill_log[i].cycle <= answered) begin
        new_reads++;
      end
    end
    if (new_reads != 0) begin
      env.fail($sformatf("%0d tile-table reads at the new SURF_TABLE[2] base before the write was answered", new_reads));
    end
    csr_check(REG_FENCE_COUNT);
    csr_check(REG_SURFACE + 12'h028);
    wait_cycles(40);
    if (env.model.quads_accepted != accepted) begin
      env.fail($sformatf("%0d quads accepted in the hold", env.model.quads_accepted - accepted));
    end

    // after RELEASE the quads of surface 2 read the new table
    stop_background();
    fence_release();
    for (int s = 0; s < 4; s++) begin
      watched.push_back(quad(2, find_tile(2, s, KIND_MAPPED, 64, 128), 3, 0, 16'hFFFF));
      env.push(s, watched[$]);
    end
    wait_events(watched);
    wait_settled(10);
    foreach (watched[i]) begin
      bit [31:0] entry = env.memory.read_word({new_table, 12'h000} + 36'(4 * watched[i].rel_tile));
      if (watched[i].outcome != OUTCOME_MERGE || watched[i].block[29:10] != entry[19:0]) begin
        env.fail($sformatf("quad %0d after RELEASE ended %s in block %h, expected PFN %h from the new table",
                           watched[i].serial, watched[i].outcome.name(), watched[i].block, entry[19:0]));
      end
      if (fill_reads(table_line_addr(2, int'(watched[i].rel_tile))) == 0) begin
        env.fail($sformatf("quad %0d after RELEASE: no read of its line in the new table", watched[i].serial));
      end
    end
    fill_log_on = 0;
    fill_log.delete();
  endtask

  // Core reset alone in mid-traffic, then a quad in the first cycle after it (R5, and R4 for the
  // clearing walk: two cached tiles change while the core is in reset)

  task automatic test_core_reset();
    int        warm_tiles[$];
    int        moved;
    int        gone;
    longint    programmed;
    longint    reset_end = 1 << 40;
    bit        reset_access_done = 0;
    int        bitmap_reads;
    int        moved_reads;
    int        gone_reads;

    for (int tile = 0; tile < 32; tile++) begin
      warm_tiles.push_back(tile);
    end
    warm(0, warm_tiles);
    moved = find_tile(0, 0, KIND_MAPPED, 0, 32);
    gone = find_tile(0, 1, KIND_MAPPED, 0, 32);
    start_background(0, 0, 32);
    wait_cycles(150);

    // a block half sent on wr0, then fills held on the slices of wr1
    env.sink_stop_after_first[0] = 1;
    while (env.beats_seen[0] % 2 == 0) begin
      @(negedge core_clk);
    end
    env.fill_hold = 1;
    env.push(1, quad(2, find_tile(2, 1, KIND_MAPPED, 100, 140), 0, 0, 16'hFFFF));
    env.push(3, quad(2, find_tile(2, 3, KIND_MAPPED, 100, 140), 0, 0, 16'hFFFF));
    while (env.fill_outstanding == 0) begin
      @(negedge core_clk);
    end
    wait_cycles(3);
    stop_background();

    section("reset_first_access");
    bitmap_reads = fill_reads(bitmap_line_addr(0, moved));
    moved_reads = fill_reads(table_line_addr(0, moved));
    gone_reads = fill_reads(table_line_addr(0, gone));
    core_rst_n = 1'b0;
    @(negedge core_clk);
    env.fill_hold = 0;
    env.sink_stop_after_first[0] = 0;
    for (int p = 0; p < 4; p++) begin
      env.port_queue[p].delete();
    end
    g_quad[1].u_quad.withdraw();
    g_quad[2].u_quad.withdraw();
    g_quad[3].u_quad.withdraw();

    // software moves one cached tile and unmaps another while the core is in reset
    set_tile(0, moved, KIND_MAPPED);
    set_tile(0, gone, KIND_UNMAPPED);
    g_quad[0].u_quad.withdraw();
    env.push(0, quad(0, moved, 3, 1, 16'hFFFF));

    // a read and then a write offered in the core reset wait for its end
    fork
      begin
        bit [31:0] version;
        csr_read(REG_VERSION, version);
        if (version != VERSION_VALUE || cycle_count < reset_end) begin
          env.fail($sformatf("VERSION read offered in the core reset gave %h at cycle %0d, the reset ending at %0d",
                             version, cycle_count, reset_end));
        end
        csr_write(REG_SURFACE + 12'hE8, 32'h00E0_E0E0);
        csr_check(REG_SURFACE + 12'hE8);
        reset_access_done = 1;
      end
    join_none
    wait_cycles(10);
    reset_end = cycle_count;
    core_rst_n = 1'b1;
    @(negedge core_clk);
    env.push(1, quad(0, gone, 3, 1, 16'hFFFF));

    while (!reset_access_done) begin
      @(negedge core_clk);
    end
    check_status(5'h01, 5'h01, "INIT_BUSY during the reset walk");
    csr_check(REG_FENCE_COUNT);
    csr_check(REG_RANGE_DROPS);
    csr_check(REG_BLOCKS_WRITTEN);
    csr_check(REG_SURFACE);
    for (int s = 0; s < 3; s++) begin
      program_surface(s);
    end
    programmed = cycle_count;
    if (ready_seen[0]) begin
      env.fail("bench: descriptors were programmed after the west ports opened");
    end
    wait_settled(20);
    check_status(5'h01, 5'h00, "INIT_BUSY clear");

    // both tiles were cached before the reset, so the first quads must miss and read their lines
    if (fill_reads(bitmap_line_addr(0, moved)) < bitmap_reads + 2 || fill_reads(table_line_addr(0, moved)) <= moved_reads
        || fill_reads(table_line_addr(0, gone)) <= gone_reads) begin
      env.fail("a quad in the first cycles after the core reset hit a line cached before it");
    end
    $display("core reset: west ports open at cycle %0d, descriptors programmed by cycle %0d",
             first_ready_cycle, programmed);

    // traffic again, reusing the fill IDs that were outstanding at the reset
    env.push(1, quad(2, find_tile(2, 1, KIND_MAPPED, 100, 140), 0, 1, 16'hFFFF));
    env.push(3, quad(2, find_tile(2, 3, KIND_MAPPED, 100, 140), 0, 1, 16'hFFFF));
    start_background(0, 0, 32);
    wait_cycles(400);

    section("core_reset_csr_access");
    core_reset_csr_access();
  endtask

  // A write and a STATUS read offered together, checked once both are done: no address or data
  // taken before the reset ended, the write in effect, and STATUS read during the walk
  longint csr_reset_end;

  task automatic reset_access(bit [11:0] addr, bit [31:0] data, string what);
    bit [31:0] status;
    bit        ok;

    u_csr.write_read(addr, data, 4'hF, REG_STATUS, status, ok);
    if (!ok) begin
      env.fail($sformatf("%s: the accesses did not complete", what));
      return;
    end
    env.model.write_register(addr, data, 4'hF);
    if (u_csr.aw_cycle < csr_reset_end || u_csr.w_cycle < csr_reset_end || u_csr.ar_cycle < csr_reset_end) begin
      env.fail($sformatf("%s: AW, W and AR taken at cycles %0d, %0d and %0d, the core reset ending at %0d",
                         what, u_csr.aw_cycle, u_csr.w_cycle, u_csr.ar_cycle, csr_reset_end));
    end
    if (!status[STATUS_INIT_BUSY]) begin
      env.fail($sformatf("%s: STATUS read %h, expected INIT_BUSY from the walk after the reset", what, status));
    end
    csr_check(addr);
  endtask

  // Core reset alone with the control domain running. Accesses offered in the reset wait for its
  // end, and so do accesses offered in the first ctrl_clk cycle after it. A descriptor write
  // that waits for a fence with HOLD when the reset comes is lost but answered.
  task automatic core_reset_csr_access();
    bit        done = 0;
    bit        ok;
    int        waited = 0;
    int        tile = find_tile(2, 0, KIND_MAPPED, 140, 192);
    bit [35:0] line = bitmap_line_addr(2, tile);
    int        reads = fill_reads(line);

    stop_background();
    wait_settled(10);

    // offered in the reset
    u_csr.tick();
    core_rst_n = 1'b0;
    csr_reset_end = 1 << 40;
    wait_cycles(4);
    fork
      begin
        reset_access(REG_SURFACE + 12'h028, {8'h00, surface_table[2]}, "accesses offered in the core reset");
        done = 1;
      end
    join_none
    wait_cycles(30);
    if (done) begin
      env.fail("accesses offered in the core reset completed before its end");
    end
    csr_reset_end = cycle_count;
    core_rst_n = 1'b1;
    while (!done) begin
      @(negedge core_clk);
    end
    for (int s = 0; s < 5; s++) begin
      program_surface(s);
    end
    wait_ready();

    // offered in the first cycle after the reset: valid is raised at the negedge at which the
    // reset is released, just before a ctrl_clk edge
    u_csr.tick();
    core_rst_n = 1'b0;
    wait_cycles(10);
    u_csr.tick();
    done = 0;
    csr_reset_end = 1 << 40;
    fork
      begin
        reset_access(REG_SURFACE + 12'h014, {4'h0, surface_last[1]}, "accesses offered in the first cycle after the core reset");
        done = 1;
      end
    join_none
    wait_cycles(2);
    csr_reset_end = cycle_count;
    core_rst_n = 1'b1;
    @(posedge ctrl_clk);
    if (!csr_awvalid || !csr_wvalid || !csr_arvalid) begin
      env.fail("bench: the accesses were not offered in the first cycle after the core reset");
    end
    while (!done) begin
      @(negedge core_clk);
    end
    for (int s = 0; s < 5; s++) begin
      program_surface(s);
    end
    wait_ready();

    // a descriptor write held by a running fence with HOLD when the core reset comes
    env.fill_hold_addr.push_back(line);
    env.push(0, quad(2, tile, 0, 0, 16'hFFFF));
    while (fill_reads(line) == reads) begin
      @(negedge core_clk);
    end
    fence_start(1);
    done = 0;
    fork
      begin
        u_csr.write(REG_SURFACE + 12'h0E8, 32'h00E0_E0E0, 4'hF, ok);
        done = 1;
      end
    join_none
    wait_cycles(40);
    if (done) begin
      env.fail("descriptor write answered while a fence with HOLD was running");
    end
    u_csr.tick();
    core_rst_n = 1'b0;
    wait_cycles(10);
    env.fill_hold_addr.delete();
    for (int p = 0; p < 4; p++) begin
      env.port_queue[p].delete();
    end
    g_quad[0].u_quad.withdraw();
    g_quad[1].u_quad.withdraw();
    g_quad[2].u_quad.withdraw();
    g_quad[3].u_quad.withdraw();
    core_rst_n = 1'b1;
    while (!done && waited < 1000) begin
      @(negedge core_clk);
      waited++;
    end
    if (!done || !ok) begin
      env.fail("descriptor write held by the fence got no B response after the core reset");
      end_run();
    end
    csr_check(REG_SURFACE + 12'h0E8);
    check_status(5'h06, 5'h00, "no fence state after the core reset");
    for (int s = 0; s < 5; s++) begin
      program_surface(s);
    end
    wait_ready();
  endtask

  task automatic wait_ready();
    while (quad_ready[0] !== 1'b1) begin
      @(negedge core_clk);
    end
  endtask

  // Control reset alone in mid-traffic and mid-fence, then an access in the first cycle after it (R6)

  task automatic ctrl_reset_pulse(int ctrl_cycles);
    u_csr.tick();
    ctrl_rst_n = 1'b0;
    repeat (ctrl_cycles) begin
      u_csr.tick();
    end
    ctrl_rst_n = 1'b1;
  endtask

  task automatic test_ctrl_reset();
    int        warm_tiles[$];
    bit [31:0] old_value;
    bit [31:0] value;
    bit        ok;
    longint    done_cycle;

    for (int tile = 0; tile < 64; tile++) begin
      warm_tiles.push_back(tile);
    end
    warm(0, warm_tiles);
    start_background(0, 0, 64);
    wait_cycles(100);

    // a register write cut by the control reset may or may not take effect
    old_value = env.model.read_register(REG_SURFACE + 12'hF8);
    fork
      u_csr.write(REG_SURFACE + 12'hF8, 32'h00AB_CDEF, 4'hF, ok);
    join_none
    u_csr.tick();
    ctrl_reset_pulse(5);
    csr_read(REG_STATUS, value);
    if (value[STATUS_FENCE_BUSY] || value[STATUS_INIT_BUSY]) begin
      env.fail($sformatf("STATUS %h after the control reset", value));
    end
    csr_read(REG_SURFACE + 12'hF8, value);
    if (value != old_value && value != 32'h00AB_CDEF) begin
      env.fail($sformatf("SURF_TABLE[15] reads %h, neither its old value nor the one written", value));
    end
    env.model.write_register(REG_SURFACE + 12'hF8, value, 4'hF);
    check_registers();
    wait_cycles(100);

    // mid-fence: the fence state lives in the core domain and survives
    env.sink_stop[0] = 1;
    env.sink_stop[1] = 1;
    wait_cycles(20);
    fence_start();
    wait_cycles(20);
    ctrl_reset_pulse(4);
    check_status(5'h02, 5'h02, "FENCE_BUSY after a control reset mid-fence");
    csr_check(REG_FENCE_COUNT);
    env.sink_stop[0] = 0;
    env.sink_stop[1] = 0;
    wait_fence_idle(done_cycle);
    env.model.fence_count++;
    csr_check(REG_FENCE_COUNT);

    // a read cut by the control reset, then a write as the first access after it
    fork
      u_csr.read(REG_RANGE_DROPS, value, ok);
    join_none
    u_csr.tick();
    ctrl_reset_pulse(3);
    csr_write(REG_SURFACE + 12'hF4, 32'h0000_0123);
    csr_check(REG_SURFACE + 12'hF4);
    wait_cycles(100);
  endtask

  // Random traffic against random east back-pressure and fill latency

  task automatic test_backpressure();
    int warm_tiles[$];

    for (int tile = 0; tile < 64; tile++) begin
      warm_tiles.push_back(tile);
    end
    warm(0, warm_tiles);
    env.fill_latency_min = 2;
    env.fill_latency_max = 40;
    env.fill_arready_percent = 60;

    for (int phase = 0; phase < 12; phase++) begin
      int percent = phase % 4 == 0 ? 20 : phase % 4 == 1 ? 50 : phase % 4 == 2 ? 85 : 100;
      env.sink_ready_percent[0] = percent;
      env.sink_ready_percent[1] = phase % 3 == 0 ? 100 : 100 - percent / 2;
      if (phase == 5) begin
        env.sink_stop[0] = 1;
      end
      for (int k = 0; k < 160; k++) begin
        int p = env.random.range(0, 3);
        int s = env.random.chance(25) ? 1 : 0;
        int tile = env.random.range(0, s == 1 ? 255 : 63);
        if (env.random.chance(2)) begin
          env.push(p, quad_at(9, 28'h0012340, 0, 0, 16'hFFFF));
        end else begin
          env.push(p, quad(s, tile, env.random.range(0, 7), env.random.range(0, 3), random_be(),
                           env.random.chance(50) ? 0 : env.random.range(0, 4)));
        end
      end
      if (phase == 5) begin
        wait_cycles(60);
        env.sink_stop[0] = 0;
      end
      if (phase == 8) begin
        fence();
      end
      wait_cycles(100);
    end
    wait_settled(20);
    env.sink_ready_percent[0] = 100;
    env.sink_ready_percent[1] = 100;
    env.sink_stop[0] = 0;

    section("evict_ready_patterns");
    evict_ready_patterns();
    section("flush_pair_backlog");
    flush_pair_backlog();
  endtask

  // Closed blocks queued in one slice of each port while the ports are stopped, then sent
  // against a ready pattern. Allocations alternate between the banks, so completing only the
  // odd or only the even blocks puts every closed block in one bank.
  task automatic evict_backlog(int slices[2], int tiles[4], int first_block, string pattern, int completed);
    rop_quad opened[2][$];
    int      mark;

    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 16; k++) begin
        opened[i].push_back(quad(0, tiles[slices[i]], first_block + k, 0, dwords(4'h1)));
        env.push(i, opened[i][k]);
      end
    end
    wait_settled(10);
    env.sink_stop[0] = 1;
    env.sink_stop[1] = 1;
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 16; k++) begin
        if (completed == 0 || k % 2 == completed % 2) begin
          for (int r = 0; r < 4; r++) begin
            env.push(i, quad(0, tiles[slices[i]], first_block + k, r, 16'hFFFF));
          end
        end
      end
    end
    wait_ports_idle();
    while (env.model.slice_events_due() != 0) begin
      @(negedge core_clk);
    end
    wait_cycles(20);

    mark = env.model.departures.size();
    env.sink_pattern[0] = pattern;
    env.sink_pattern[1] = pattern;
    env.sink_stop[0] = 0;
    env.sink_stop[1] = 0;
    wait_settled(20);
    env.sink_pattern[0] = "";
    env.sink_pattern[1] = "";

    // With ready held high a bank reads a row every cycle, both banks can read in the same
    // cycle and the port takes a beat every cycle. Once the blocks that were already in the
    // buffers have gone, a slice sends a block every 4 cycles from one bank, every 2 from two.
    if (pattern == "1") begin
      int limit = completed == 0 ? 2 : 4;
      for (int i = 0; i < 2; i++) begin
        longint previous = -1;
        int     count = 0;
        for (int d = mark; d < env.model.departures.size(); d++) begin
          if (env.model.departures[d].slice == slices[i]) begin
            if (count >= 6 && env.model.departures[d].cycle - previous > limit) begin
              env.fail($sformatf("slice %0d sent block %0d of a %s backlog %0d cycles after the one before, expected at most %0d",
                                 slices[i], count + 1, completed == 0 ? "two-bank" : "one-bank",
                                 env.model.departures[d].cycle - previous, limit));
            end
            previous = env.model.departures[d].cycle;
            count++;
          end
        end
      end
    end

    // the blocks left open
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < 16; k++) begin
        if (completed != 0 && k % 2 != completed % 2) begin
          for (int r = 0; r < 4; r++) begin
            env.push(i, quad(0, tiles[slices[i]], first_block + k, r, 16'hFFFF));
          end
        end
      end
    end
    wait_settled(10);
  endtask

  task automatic evict_ready_patterns();
    int    tiles[4];
    int    warm_tiles[$];
    string patterns[4] = '{"1", "10", "110", "1100"};

    for (int s = 0; s < 4; s++) begin
      tiles[s] = find_tile(0, s, KIND_MAPPED, 0, 64);
      warm_tiles.push_back(tiles[s]);
    end
    warm(0, warm_tiles);
    foreach (patterns[i]) begin
      for (int completed = 0; completed < 3; completed++) begin
        evict_backlog('{0, 1}, tiles, 600 + 16 * completed, patterns[i], completed);
        evict_backlog('{2, 3}, tiles, 700 + 16 * completed, patterns[i], completed);
      end
    end
  endtask

  // A whole quad opens a block and a quad that is not whole flushes it, which closes two
  // entries in one cycle. Opening two blocks before flushing both puts two blocks of one
  // bank side by side in the close order, and a full block closes alone. We hold the east
  // ports to build a backlog and keep flushing while it drains, so that double closes meet
  // the copy of a head block's last beat at every depth of the close order.
  task automatic flush_pair_backlog();
    int tiles[4];
    int warm_tiles[$];
    int block = 0;

    for (int s = 0; s < 4; s++) begin
      tiles[s] = find_tile(0, s, KIND_MAPPED, 64, 128);
      warm_tiles.push_back(tiles[s]);
    end
    warm(0, warm_tiles);

    for (int round = 0; round < 36; round++) begin
      int first = 2 * (round % 2);
      int held = 3 + (round / 2) % 6;
      int gap = 2 + (round / 12);

      env.sink_stop[0] = 1;
      env.sink_stop[1] = 1;
      for (int k = 0; k < held + 24; k++) begin
        for (int s = first; s < first + 2; s++) begin
          int opened = env.random.chance(50) ? 2 : 1;
          int wait_first = k < held ? 0 : gap;

          if (env.random.chance(25)) begin
            for (int r = 0; r < 4; r++) begin
              env.push(s, quad(0, tiles[s], (block + 1) % 1024, r, 16'hFFFF, r == 0 ? wait_first : 0));
            end
          end else begin
            for (int i = 0; i < opened; i++) begin
              env.push(s, quad(0, tiles[s], (block + i) % 1024, env.random.range(0, 3), 16'hFFFF,
                               i == 0 ? wait_first : 0));
            end
            for (int i = 0; i < opened; i++) begin
              env.push(s, quad(0, tiles[s], (block + i) % 1024, env.random.range(0, 3), partial_be()));
            end
          end
        end
        block += 2;
        if (k == held - 1) begin
          wait_cycles(40 + 8 * held);
          env.sink_stop[0] = 0;
          env.sink_stop[1] = 0;
        end
      end
      wait_settled(10);
    end
  endtask

  // Fill beats that come before their read's address transfer

  int merge_events [SLICES];
  int drop_events [SLICES];

  always @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      merge_events[s] += int'(core_rst_n && perf_merge[s] === 1'b1);
      drop_events[s] += int'(core_rst_n && perf_drop[s] === 1'b1);
    end
  end

  // residency lines read by each slice, {slice, surface, tile >> 6}, and table lines read, {surface, tile >> 2}
  bit early_line_read [bit [31:0]];
  bit early_table_read [bit [31:0]];

  // A mapped tile of the slice in a residency line that the slice has not read, and for a
  // table read a second one in the same line to bring that line in first
  function automatic bit early_tile(int slice, bit table_read, output int s, output int warm, output int tile);
    int surfaces[4] = '{0, 1, 2, 4};
    foreach (surfaces[k]) begin
      for (int line = 0; line < (surfaces[k] < 2 ? 8 : 4); line++) begin
        bit [31:0] key = {8'(slice), 8'(surfaces[k]), 16'(line)};
        if (!early_line_read.exists(key)) begin
          warm = -1;
          tile = -1;
          for (int t = 64 * line; t < 64 * line + 64; t++) begin
            if (env.model.slice_of(4'(surfaces[k]), 18'(t)) == slice && kind_of(surfaces[k], t) == KIND_MAPPED
                && !early_table_read.exists({8'(surfaces[k]), 24'(t >> 2)})) begin
              if (table_read && warm < 0) begin
                warm = t;
              end else if (tile < 0) begin
                tile = t;
              end
            end
          end
          if (tile >= 0 && (warm >= 0 || !table_read)) begin
            s = surfaces[k];
            early_line_read[key] = 1;
            early_table_read[{8'(s), 24'(tile >> 2)}] = 1;
            if (warm >= 0) begin
              early_table_read[{8'(s), 24'(warm >> 2)}] = 1;
            end
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Wait for the slice's next merge or drop event and the fills behind it. The wait uses the
  // ports, not the model, because the model would wait for a wrongly dropped quad until
  // the end of the run and the later cases would not be reached.
  task automatic early_wait(int slice, int merges, int drops);
    for (int waited = 0; merge_events[slice] == merges && drop_events[slice] == drops && waited < 2000; waited++) begin
      @(negedge core_clk);
    end
    wait_cycles(20);
    for (int waited = 0; env.fill_outstanding != 0 && waited < 500; waited++) begin
      @(negedge core_clk);
    end
    wait_cycles(20);
  endtask

  task automatic early_settle(int slice, rop_quad q);
    int merges = merge_events[slice];
    int drops = drop_events[slice];
    env.push(slice, q);
    early_wait(slice, merges, drops);
  endtask

  // Cycles from a quad's transfer to the first cycle of its fill address, on an idle unit
  task automatic early_lag(bit table_read, output longint lag);
    int      s;
    int      warm;
    int      tile;
    int      mark;
    rop_quad q;
    string   kind;

    if (table_read) begin
      kind = "table line";
    end else begin
      kind = "bitmap line";
    end
    lag = 0;
    if (!early_tile(0, table_read, s, warm, tile)) begin
      env.fail("bench: no fresh line left to time the fill address");
      return;
    end
    if (table_read) begin
      early_settle(0, quad(s, warm, 0, 0, 16'hFFFF));
    end
    mark = u_fill.address_cycle.size();
    q = quad(s, tile, 0, 0, 16'hFFFF);
    early_settle(0, q);
    if (u_fill.address_cycle.size() <= mark || u_fill.address_id[mark] != (table_read ? 4 : 0)) begin
      env.fail($sformatf("bench: no %s read after the quad that times it", kind));
      return;
    end
    lag = u_fill.address_cycle[mark] - q.cycle;
    $display("fill_early: %s read address %0d cycles after the quad's transfer", kind, lag);
  endtask

  // One beat with the read's ID and zero data, either offset cycles before the read's
  // address appears in cycle N, or offset cycles after it with fill_arready low in cycles
  // N to N+5. A beat before the address transfer belongs to no read and must be ignored,
  // so the quad is written from the real response.
  task automatic early_case(int slice, bit table_read, bit hold_off, int offset, longint lag);
    bit [3:0]  id = 4'(table_read ? 4 + slice : slice);
    string     what;
    int        errors = env.model.errors;
    int        s;
    int        warm;
    int        tile;
    int        reads;
    int        merges;
    int        drops;
    int        mark;
    int        departed;
    bit [35:0] line;
    bit [19:0] pfn;
    longint    address;
    rop_quad   q;

    if (hold_off) begin
      what = $sformatf("ID %0d, beat in cycle N+%0d with fill_arready low in N to N+5", id, offset);
    end else begin
      what = $sformatf("ID %0d, beat in cycle N-%0d", id, offset);
    end
    if (table_read) begin
      what = {"tile-table line, ", what};
    end else begin
      what = {"residency line, ", what};
    end
    if (!early_tile(slice, table_read, s, warm, tile)) begin
      env.fail($sformatf("bench: no fresh line left for %s", what));
      return;
    end
    if (table_read) begin
      early_settle(slice, quad(s, warm, 1, 0, 16'hFFFF));
    end
    line = table_read ? table_line_addr(s, tile) : bitmap_line_addr(s, tile);
    reads = fill_reads(line);
    merges = merge_events[slice];
    drops = drop_events[slice];
    mark = u_fill.address_cycle.size();
    departed = env.model.departures.size();

    // a write-through quad, so that its block leaves at once
    q = quad(s, tile, 2, env.random.range(0, 3), partial_be());
    if (hold_off) begin
      u_fill.hold_off_next(6, offset, id);
    end
    env.push(slice, q);
    while (!q.accepted) begin
      @(negedge core_clk);
    end
    if (!hold_off) begin
      u_fill.beat_at(q.cycle + lag - offset, id);
    end
    early_wait(slice, merges, drops);

    // the beat came where it was placed
    if (u_fill.address_cycle.size() <= mark || u_fill.address_id[mark] != id) begin
      env.fail($sformatf("bench: %s: the quad's first fill address is not the read with ID %0d", what, id));
    end else begin
      address = u_fill.address_cycle[mark];
      if (!hold_off && address != q.cycle + lag) begin
        env.fail($sformatf("bench: %s: the address appeared %0d cycles after the quad's transfer, not %0d, so the beat missed its cycle",
                           what, address - q.cycle, lag));
      end
    end

    // the quad is translated from the real response and written
    void'(env.model.translate(4'(s), 18'(tile), pfn));
    if (drop_events[slice] != drops) begin
      env.fail($sformatf("%s: the quad on tile %0d of surface %0d was dropped (perf_drop), so the beat was taken as its read's response",
                         what, tile, s));
    end else if (merge_events[slice] == merges) begin
      env.fail($sformatf("%s: the quad on tile %0d of surface %0d was neither written nor dropped", what, tile, s));
    end else begin
      check_block(what, {pfn, q.addr[15:6]}, 0, departed, '{q});
    end
    if (fill_reads(line) - reads != 1) begin
      env.fail($sformatf("%s: line %h read %0d times, expected once", what, line, fill_reads(line) - reads));
    end
    $display("fill_early: %s: %s", what, env.model.errors == errors ? "pass" : "fail");
  endtask

  // The miss run ends with these cases. They read lines of surface 0, which the rest of
  // that run leaves alone, so every line that they take is still fresh.
  task automatic fill_early();
    longint residency_lag;
    longint table_lag;
    int     index = 0;

    section("fill_early");
    early_lag(0, residency_lag);
    early_lag(1, table_lag);
    for (int table_read = 0; table_read < 2; table_read++) begin
      // one cycle early, with two and three cycles early as controls
      for (int offset = 1; offset <= 3; offset++) begin
        early_case(index % SLICES, table_read, 0, offset, table_read ? table_lag : residency_lag);
        index++;
      end
      for (int offset = 0; offset <= 5; offset++) begin
        early_case(index % SLICES, table_read, 1, offset, 0);
        index++;
      end
    end
  endtask

  // One directed section of a regular run, by itself, for triage

  task automatic single_section(string name);
    int tiles[4];
    int warm_tiles[$];

    section(name);
    case (name)
      "hold_fence": hold_fence_drains_first();
      "fill_early": fill_early();
      "fence_fill": fence_waiting_miss();
      "drain_fill": begin
        for (int s = 0; s < 4; s++) begin
          tiles[s] = find_tile(1, s, KIND_MAPPED, 0);
          warm_tiles.push_back(tiles[s]);
        end
        warm(1, warm_tiles);
        drain_fill_pending(tiles);
      end
      "stale_residency": stale_residency_bit();
      "alias": alias_same_slice();
      "one_quad_blocks": one_quad_blocks_both();
      "reset_csr": core_reset_csr_access();
      "fence_miss_during_fence": fence_miss_during_fence();
      "fence_close_after_cycle4": fence_close_after_cycle4();
      "hold_descriptor_behind_queued_start": hold_descriptor_behind_queued_start();
      default: ;
    endcase
  endtask

  // Test selection

  // Each test runs in a process of its own. Verilator inlines every task into its
  // caller, and with all tests in this one process the coroutine came to 140,000
  // lines of C++ that took over ten minutes to compile.
  initial begin
    @(negedge core_clk);
    case (test)
      "workload", "latency", "drain", "merge", "miss", "drops", "order", "fence", "core_reset",
      "ctrl_reset", "backpressure", "hold_fence", "fence_fill", "drain_fill", "stale_residency",
      "alias", "alias_illegal", "one_quad_blocks", "reset_csr", "fence_miss_during_fence",
      "fence_close_after_cycle4", "hold_descriptor_behind_queued_start", "fill_early": ;
      default: begin
        env.fail($sformatf("unknown test %s", test));
        end_run();
      end
    endcase
    start_run();
    case (test)
      "workload": fork test_workload(); join
      "latency": fork test_latency(); join
      "drain": fork test_drain(); join
      "merge": fork test_merge(); join
      "miss": fork test_miss(); join
      "drops": fork test_drops(); join
      "order": fork test_order(); join
      "fence": fork test_fence(); join
      "core_reset": fork test_core_reset(); join
      "ctrl_reset": fork test_ctrl_reset(); join
      "backpressure": fork test_backpressure(); join
      "alias_illegal": fork test_alias_illegal(); join
      default: fork single_section(test); join
    endcase
    finish_run();
  end

endmodule
