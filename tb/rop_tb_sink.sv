// East write port sink: back-pressure, protocol checks and the observed memory image
module rop_tb_sink
  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_tb_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       valid,
  output logic                       ready,
  input  logic [BLOCK_ADDR_BITS-1:0] addr,
  input  logic [BEAT_BITS-1:0]       data,
  input  logic [BEAT_BE_BITS-1:0]    be,
  input  logic                       last
);

  logic ready_q;

  // the fabric's side is reset with the core
  assign ready = ready_q & core_rst_n;

  rop_random random;
  int        pattern_step;
  bit        halted;
  bit        in_block;
  bit        previous_valid;
  bit        previous_ready;
  bit [BLOCK_ADDR_BITS-1:0] previous_addr;
  bit [BEAT_BITS-1:0]       previous_data;
  bit [BEAT_BE_BITS-1:0]    previous_be;
  bit                       previous_last;
  bit [BLOCK_ADDR_BITS-1:0] first_addr;
  bit [BEAT_BITS-1:0]       first_data;
  bit [BEAT_BE_BITS-1:0]    first_be;

  initial begin
    ready_q = 1'b0;
    random = null;
    pattern_step = 0;
    halted = 0;
    in_block = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_addr = '0;
    previous_data = '0;
    previous_be = '0;
    previous_last = 0;
    first_addr = '0;
    first_data = '0;
    first_be = '0;
  end

  always @(negedge core_clk) begin
    bit take;
    if (random == null) begin
      random = new(env.seed * 32'd7919 + 32'd100 + PORT);
    end
    if (!env.sink_stop_after_first[PORT]) begin
      halted = 0;
    end
    if (env.sink_pattern[PORT].len() != 0) begin
      take = !env.sink_stop[PORT] && env.sink_pattern[PORT][pattern_step % env.sink_pattern[PORT].len()] == "1";
      pattern_step++;
    end else begin
      pattern_step = 0;
      take = !env.sink_stop[PORT] && !halted && random.chance(env.sink_ready_percent[PORT]);
    end
    ready_q <= take;
  end

  function automatic void apply_beat(int beat);
    for (int r = 0; r < 2; r++) begin
      bit [35:0] pa = {addr, 1'(beat), 1'(r), 4'h0};
      env.memory.write_line(pa, data[128*r +: 128], be[16*r +: 16]);
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      halted = 0;
      in_block = 0;
      previous_valid = 0;
      previous_ready = 0;
    end else begin
      if ($isunknown(valid) || (valid && $isunknown({last, addr}))) begin
        env.fail($sformatf("wr%0d_valid, _last or _addr unknown", PORT));
      end

      // payload held while valid and not ready
      if (previous_valid && !previous_ready) begin
        if (!valid) begin
          env.fail($sformatf("wr%0d_valid fell before the beat was taken", PORT));
        end else if (addr != previous_addr || data != previous_data || be != previous_be || last != previous_last) begin
          env.fail($sformatf("wr%0d payload changed while valid and not ready", PORT));
        end
      end

      // the second beat follows the first unless wr_ready is low
      if (in_block && !valid && ready) begin
        env.fail($sformatf("wr%0d left a gap between the beats of block %h with ready high", PORT, first_addr));
      end

      if (valid && ready) begin
        env.beats_seen[PORT]++;
        env.last_beat_cycle = env.cycle;
        if (!in_block) begin
          if (last) begin
            env.fail($sformatf("wr%0d beat with last high starts block %h", PORT, addr));
          end
          apply_beat(0);
          in_block = 1;
          first_addr = addr;
          first_data = data;
          first_be = be;
          if (env.sink_stop_after_first[PORT]) begin
            halted = 1;
          end
        end else begin
          if (!last) begin
            env.fail($sformatf("wr%0d second beat of block %h without last", PORT, first_addr));
          end
          if (addr != first_addr) begin
            env.fail($sformatf("wr%0d second beat address %h differs from the first, %h", PORT, addr, first_addr));
          end
          apply_beat(1);
          in_block = 0;
          env.model.block_out(PORT, first_addr, {data, first_data}, {be, first_be}, env.cycle);
        end
      end

      previous_valid = valid;
      previous_ready = ready;
      previous_addr = addr;
      previous_data = data;
      previous_be = be;
      previous_last = last;
    end
  end

endmodule
