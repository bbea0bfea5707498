// State shared by the testbench's drivers, fabric models and tests
package rop_tb_pkg;

  import rop_pkg::*;
  import rop_model_pkg::*;

  // xorshift64*, so that a run repeats exactly on every simulator and netlist
  class rop_random;
    bit [63:0] state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned value32();
      bit [63:0] r = next();
      return r[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(value32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  class rop_tb_env;
    rop_memory memory;
    rop_model  model;
    rop_random random;
    int unsigned seed;
    longint    cycle;

    // quads waiting at each west port
    rop_quad port_queue[4][$];
    bit      port_busy[4];
    longint  port_accepted[4];

    // east sinks: percent of cycles ready, a forced stop, and a stop after a first beat
    int  sink_ready_percent[2];
    bit  sink_stop[2];
    bit  sink_stop_after_first[2];
    longint beats_seen[2];
    longint last_beat_cycle;

    // a repeating ready pattern such as "10" replaces the percentage while it is set
    string  sink_pattern[2];

    // fill responder
    int  fill_latency_min;
    int  fill_latency_max;
    int  fill_arready_percent;
    bit  fill_hold;
    bit [35:0] fill_hold_addr[$];
    bit  fill_reverse;
    int  fill_outstanding;
    longint fill_reads;
    int  fill_reads_at[bit [35:0]];
    int  fill_reads_by_id[16];
    bit [35:0] fill_fail_addr[$];
    bit [1:0]  fill_fail_resp[$];
    bit        fill_fail_last_low[$];
    bit [3:0]  fill_stray_id[$];

    function new(int unsigned seed);
      memory = new();
      model = new(memory);
      random = new(seed);
      this.seed = seed;
      foreach (sink_ready_percent[m]) begin
        sink_ready_percent[m] = 100;
      end
      fill_latency_min = 4;
      fill_latency_max = 12;
      fill_arready_percent = 100;
    endfunction

    function void push(int port, rop_quad q);
      port_queue[port].push_back(q);
    endfunction

    function bit ports_idle();
      foreach (port_queue[p]) begin
        if (port_queue[p].size() != 0 || port_busy[p]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void fail(string message);
      model.fail(message);
    endfunction
  endclass

  rop_tb_env env;

endpackage
