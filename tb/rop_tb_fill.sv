// Fill port responder: AXI4 read slave over the fabric memory, with programmable latency,
// out-of-order return and error injection
module rop_tb_fill
  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_tb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 arvalid,
  output logic                 arready,
  input  logic [PA_BITS-1:0]   araddr,
  input  logic [3:0]           arid,
  output logic                 rvalid,
  input  logic                 rready,
  output logic [QUAD_BITS-1:0] rdata,
  output logic [3:0]           rid,
  output logic [1:0]           rresp,
  output logic                 rlast
);

  localparam bit [1:0] RESP_OKAY = 2'b00;

  logic arready_q;
  logic rvalid_q;

  // the fabric's side is reset with the core
  assign arready = arready_q & core_rst_n;
  assign rvalid = rvalid_q & core_rst_n;

  rop_random  random;
  longint     now;
  bit         busy[8];
  bit [35:0]  read_addr[8];
  bit [127:0] read_data[8];
  longint     read_due[8];
  longint     read_order[8];
  bit [1:0]   read_resp[8];
  bit         read_last_low[8];
  bit         answer_real;
  bit         beat_taken;
  bit         stray_cycle;
  bit         previous_arvalid;
  bit         previous_arready;
  bit [35:0]  previous_araddr;
  bit [3:0]   previous_arid;

  // Directed beats for IDs with no read outstanding, and an address held off once presented
  longint     directed_cycle[$];
  bit [3:0]   directed_id[$];
  int         hold_off_cycles;
  int         hold_off_beat;
  bit [3:0]   hold_off_id;
  int         hold_off_left;

  // cycle and ID of every address as it first appears on the port
  longint     address_cycle[$];
  bit [3:0]   address_id[$];

  initial begin
    arready_q = 1'b0;
    rvalid_q = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    random = null;
    now = 0;
    answer_real = 0;
    beat_taken = 0;
    stray_cycle = 0;
    previous_arvalid = 0;
    previous_arready = 0;
    previous_araddr = '0;
    previous_arid = '0;
    hold_off_cycles = 0;
    hold_off_beat = -1;
    hold_off_id = '0;
    hold_off_left = 0;
    foreach (busy[i]) begin
      busy[i] = 0;
      read_addr[i] = '0;
      read_data[i] = '0;
      read_due[i] = 0;
      read_order[i] = 0;
      read_resp[i] = '0;
      read_last_low[i] = 0;
    end
  end

  function automatic bit held(bit [35:0] addr);
    foreach (env.fill_hold_addr[i]) begin
      if (env.fill_hold_addr[i] == addr) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (busy[i]) begin
      count += int'(busy[i]);
    end
    return count;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      foreach (busy[i]) begin
        busy[i] = 0;
      end
      beat_taken = 1;
      answer_real = 0;
      previous_arvalid = 0;
      previous_arready = 0;
    end else begin
      if ($isunknown(arvalid) || (arvalid && $isunknown({arid, araddr}))) begin
        env.fail("fill_arvalid, _arid or _araddr unknown");
      end

      // address held while valid and not ready
      if (previous_arvalid && !previous_arready) begin
        if (!arvalid) begin
          env.fail("fill_arvalid fell before the address was taken");
        end else if (araddr != previous_araddr || arid != previous_arid) begin
          env.fail("fill_araddr or fill_arid changed while valid and not ready");
        end
      end

      // read data beat
      if (rvalid && rready) begin
        if (answer_real) begin
          busy[rid] = 0;
          if (rresp[1] || !rlast) begin
            env.model.fill_error_seen(read_addr[rid]);
          end
        end
        beat_taken = 1;
        answer_real = 0;
      end

      // read address
      if (arvalid && arready) begin
        env.fill_reads++;
        env.fill_reads_by_id[arid]++;
        if (env.fill_reads_at.exists(araddr)) begin
          env.fill_reads_at[araddr]++;
        end else begin
          env.fill_reads_at[araddr] = 1;
        end
        if (arid >= 8) begin
          env.fail($sformatf("fill read with ID %0d, which is not used", arid));
        end else if (busy[arid]) begin
          env.fail($sformatf("second fill read with ID %0d while one is outstanding", arid));
        end else begin
          if (!env.model.fill_line_legal(arid, araddr)) begin
            env.fail($sformatf("fill read ID %0d at %h is no line of a valid surface's %s", arid, araddr,
                               arid < 4 ? "bitmap" : "tile table"));
          end
          busy[arid] = 1;
          read_addr[arid] = araddr;
          read_data[arid] = env.memory.read_line(araddr);
          read_due[arid] = now + random.range(env.fill_latency_min, env.fill_latency_max);
          read_order[arid] = env.fill_reads;
          read_resp[arid] = RESP_OKAY;
          read_last_low[arid] = 0;
          foreach (env.fill_fail_addr[i]) begin
            if (env.fill_fail_addr[i] == araddr) begin
              read_resp[arid] = env.fill_fail_resp[i];
              read_last_low[arid] = env.fill_fail_last_low[i];
              env.fill_fail_addr.delete(i);
              env.fill_fail_resp.delete(i);
              env.fill_fail_last_low.delete(i);
              break;
            end
          end
        end
      end

      previous_arvalid = arvalid;
      previous_arready = arready;
      previous_araddr = araddr;
      previous_arid = arid;
    end
    env.fill_outstanding = outstanding();
    now++;
  end

  always @(negedge core_clk) begin
    bit free;
    if (random == null) begin
      random = new(env.seed * 32'd7919 + 32'd200);
    end
    stray_cycle = 0;
    free = !rvalid_q || beat_taken;
    if (beat_taken) begin
      rvalid_q <= 1'b0;
      beat_taken = 0;
    end

    // new address, which may start a hold-off
    if (core_rst_n && arvalid && (!previous_arvalid || previous_arready)) begin
      address_cycle.push_back(now);
      address_id.push_back(arid);
      if (hold_off_cycles > 0) begin
        hold_off_left = hold_off_cycles;
        hold_off_cycles = 0;
        if (hold_off_beat >= 0) begin
          directed_cycle.push_back(now + hold_off_beat);
          directed_id.push_back(hold_off_id);
        end
      end
    end

    if (free && core_rst_n) begin
      int pick;
      int count;
      int directed;
      pick = -1;
      count = 0;
      directed = -1;
      foreach (directed_cycle[i]) begin
        if (directed_cycle[i] == now) begin
          directed = i;
        end
      end

      // a directed beat with zero data, sent whatever the port is doing
      if (directed >= 0) begin
        if (busy[directed_id[directed]]) begin
          env.fail($sformatf("bench: directed beat with ID %0d while a read with that ID is outstanding", directed_id[directed]));
        end
        rid <= directed_id[directed];
        rdata <= '0;
        rresp <= RESP_OKAY;
        rlast <= 1'b1;
        rvalid_q <= 1'b1;
        answer_real = 0;
        directed_cycle.delete(directed);
        directed_id.delete(directed);

      // a response to an ID with nothing outstanding, which the unit must take and ignore
      end else if (env.fill_stray_id.size() != 0 && !(env.fill_stray_id[0] < 8 && busy[env.fill_stray_id[0]])
          && !arvalid) begin
        rid <= env.fill_stray_id.pop_front();
        rdata <= random.wide();
        rresp <= RESP_OKAY;
        rlast <= 1'b1;
        rvalid_q <= 1'b1;
        answer_real = 0;
        stray_cycle = 1;
      end else if (!env.fill_hold) begin
        foreach (busy[i]) begin
          if (busy[i] && read_due[i] <= now && !held(read_addr[i])) begin
            count++;
            if (env.fill_reverse) begin
              if (pick < 0 || read_order[i] > read_order[pick]) begin
                pick = i;
              end
            end else if (random.range(1, count) == 1) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          rid <= 4'(pick);
          rdata <= read_data[pick];
          rresp <= read_resp[pick];
          rlast <= !read_last_low[pick];
          rvalid_q <= 1'b1;
          answer_real = 1;
        end
      end
    end

    foreach (directed_cycle[i]) begin
      if (directed_cycle[i] <= now) begin
        env.fail($sformatf("bench: directed beat for cycle %0d not sent, the read data channel was busy", directed_cycle[i]));
        directed_cycle.delete(i);
        directed_id.delete(i);
        break;
      end
    end

    arready_q <= !stray_cycle && random.chance(env.fill_arready_percent) && hold_off_left == 0;
    if (hold_off_left > 0) begin
      hold_off_left--;
    end
  end

  // A beat with this ID and zero data in the given cycle
  function automatic void beat_at(longint cycle, bit [3:0] id);
    directed_cycle.push_back(cycle);
    directed_id.push_back(id);
  endfunction

  // The next new address waits with fill_arready low for this many cycles, and a beat with
  // this ID comes beat cycles after the address appears (none if beat is negative)
  function automatic void hold_off_next(int cycles, int beat, bit [3:0] id);
    hold_off_cycles = cycles;
    hold_off_beat = beat;
    hold_off_id = id;
  endfunction

  // Held reads become due now
  function automatic void release_all();
    foreach (busy[i]) begin
      read_due[i] = now;
    end
  endfunction

endmodule
