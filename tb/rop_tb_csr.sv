// AXI4-Lite master on ctrl_clk, reset with the slave by ctrl_rst_n
module rop_tb_csr
  import rop_model_pkg::*;
  import rop_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  logic awvalid_q;
  logic wvalid_q;
  logic bready_q;
  logic arvalid_q;
  logic rready_q;

  // the master is reset with the slave
  assign awvalid = awvalid_q & ctrl_rst_n;
  assign wvalid = wvalid_q & ctrl_rst_n;
  assign bready = bready_q & ctrl_rst_n;
  assign arvalid = arvalid_q & ctrl_rst_n;
  assign rready = rready_q & ctrl_rst_n;

  rop_random random;

  // a channel order for the next writes (0 both, 1 AW first, 2 W first), or -1 for random
  int order_override = -1;

  // core cycles of the last transfers, for the tests' timing
  longint aw_cycle;
  longint w_cycle;
  longint b_cycle;
  longint ar_cycle;
  longint r_cycle;

  bit        previous_bvalid;
  bit        previous_bready;
  bit [1:0]  previous_bresp;
  bit        previous_rvalid;
  bit        previous_rready;
  bit [31:0] previous_rdata;
  bit [1:0]  previous_rresp;

  initial begin
    awvalid_q = 1'b0;
    wvalid_q = 1'b0;
    bready_q = 1'b0;
    arvalid_q = 1'b0;
    rready_q = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
    random = null;
    aw_cycle = 0;
    w_cycle = 0;
    b_cycle = 0;
    ar_cycle = 0;
    r_cycle = 0;
    previous_bvalid = 0;
    previous_bready = 0;
    previous_bresp = '0;
    previous_rvalid = 0;
    previous_rready = 0;
    previous_rdata = '0;
    previous_rresp = '0;
  end

  // The core cycle just before a ctrl_clk rising edge: drive, then see what that edge takes
  task automatic tick();
    @(negedge core_clk);
    while (ctrl_clk !== 1'b0) begin
      @(negedge core_clk);
    end
    if (random == null) begin
      random = new(env.seed * 32'd7919 + 32'd300);
    end
  endtask

  task automatic idle_outputs();
    awvalid_q = 1'b0;
    wvalid_q = 1'b0;
    bready_q = 1'b0;
    arvalid_q = 1'b0;
    rready_q = 1'b0;
  endtask

  // Returns ok = 0 when a control reset ends the access
  task automatic write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb, output bit ok);
    int  order;
    int  b_delay;
    bit  aw_done = 0;
    bit  w_done = 0;
    ok = 0;
    tick();
    order = random.range(0, 2);
    if (order_override >= 0) begin
      order = order_override;
    end
    b_delay = random.chance(30) ? random.range(1, 3) : 0;
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    forever begin
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      if (!ctrl_rst_n) begin
        idle_outputs();
        return;
      end
      awvalid_q = !aw_done && !(order == 2 && !w_done);
      wvalid_q = !w_done && !(order == 1 && !aw_done);
      bready_q = aw_done && w_done && b_delay == 0;
      if (aw_done && w_done && b_delay > 0) begin
        b_delay--;
      end
      if (bvalid && !(aw_done && w_done)) begin
        env.fail("csr_bvalid before the write's address and data were both taken");
      end
      aw_fire = awvalid_q && awready;
      w_fire = wvalid_q && wready;
      b_fire = bready_q && bvalid;
      if (b_fire && bresp != 2'b00) begin
        env.fail($sformatf("csr write to %h answered %0d", addr, bresp));
      end
      tick();
      aw_done |= aw_fire;
      w_done |= w_fire;
      if (b_fire) begin
        idle_outputs();
        ok = ctrl_rst_n;
        return;
      end
    end
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] data, output bit ok);
    int r_delay;
    bit ar_done = 0;
    ok = 0;
    data = '0;
    tick();
    r_delay = random.chance(30) ? random.range(1, 3) : 0;
    araddr = addr;
    forever begin
      bit ar_fire;
      bit r_fire;
      if (!ctrl_rst_n) begin
        idle_outputs();
        return;
      end
      arvalid_q = !ar_done;
      rready_q = ar_done && r_delay == 0;
      if (ar_done && r_delay > 0) begin
        r_delay--;
      end
      ar_fire = arvalid_q && arready;
      r_fire = rready_q && rvalid;
      if (r_fire) begin
        data = rdata;
        if (rresp != 2'b00) begin
          env.fail($sformatf("csr read of %h answered %0d", addr, rresp));
        end
      end
      tick();
      ar_done |= ar_fire;
      if (r_fire) begin
        idle_outputs();
        ok = ctrl_rst_n;
        return;
      end
    end
  endtask

  // A write and a read offered in the same cycle, each channel going on by itself
  task automatic write_read(input bit [11:0] write_addr, input bit [31:0] data, input bit [3:0] strb,
                            input bit [11:0] read_addr, output bit [31:0] read_data, output bit ok);
    bit aw_done = 0;
    bit w_done = 0;
    bit b_done = 0;
    bit ar_done = 0;
    bit r_done = 0;
    ok = 0;
    read_data = '0;
    tick();
    awaddr = write_addr;
    wdata = data;
    wstrb = strb;
    araddr = read_addr;
    forever begin
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      bit ar_fire;
      bit r_fire;
      if (!ctrl_rst_n) begin
        idle_outputs();
        return;
      end
      awvalid_q = !aw_done;
      wvalid_q = !w_done;
      bready_q = aw_done && w_done && !b_done;
      arvalid_q = !ar_done;
      rready_q = ar_done && !r_done;
      if (bvalid && !(aw_done && w_done)) begin
        env.fail("csr_bvalid before the write's address and data were both taken");
      end
      aw_fire = awvalid_q && awready;
      w_fire = wvalid_q && wready;
      b_fire = bready_q && bvalid;
      ar_fire = arvalid_q && arready;
      r_fire = rready_q && rvalid;
      if (b_fire && bresp != 2'b00) begin
        env.fail($sformatf("csr write to %h answered %0d", write_addr, bresp));
      end
      if (r_fire) begin
        read_data = rdata;
        if (rresp != 2'b00) begin
          env.fail($sformatf("csr read of %h answered %0d", read_addr, rresp));
        end
      end
      tick();
      aw_done |= aw_fire;
      w_done |= w_fire;
      b_done |= b_fire;
      ar_done |= ar_fire;
      r_done |= r_fire;
      if (b_done && r_done) begin
        idle_outputs();
        ok = ctrl_rst_n;
        return;
      end
    end
  endtask

  // Timing and protocol, at each ctrl_clk edge
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      previous_bvalid = 0;
      previous_rvalid = 0;
    end else begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        env.fail("csr ready or valid output unknown");
      end
      if (previous_bvalid && !previous_bready && (!bvalid || bresp != previous_bresp)) begin
        env.fail("csr_bvalid or csr_bresp changed before the response was taken");
      end
      if (previous_rvalid && !previous_rready && (!rvalid || rdata != previous_rdata || rresp != previous_rresp)) begin
        env.fail("csr_rvalid, csr_rdata or csr_rresp changed before the response was taken");
      end
      if (awvalid && awready) begin
        aw_cycle = env.cycle;
      end
      if (wvalid && wready) begin
        w_cycle = env.cycle;
      end
      if (bvalid && bready) begin
        b_cycle = env.cycle;
      end
      if (arvalid && arready) begin
        ar_cycle = env.cycle;
      end
      if (rvalid && rready) begin
        r_cycle = env.cycle;
      end
      previous_bvalid = bvalid;
      previous_bready = bready;
      previous_bresp = bresp;
      previous_rvalid = rvalid;
      previous_rready = rready;
      previous_rdata = rdata;
      previous_rresp = rresp;
    end
  end

endmodule
