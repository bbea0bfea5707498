// West quad port driver
module rop_tb_quad
  import rop_pkg::*;
  import rop_model_pkg::*;
  import rop_tb_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  output logic                    valid,
  input  logic                    ready,
  output logic [QUAD_BITS-1:0]    data,
  output logic [QUAD_BE_BITS-1:0] be,
  output logic [VA_BITS-1:0]      addr,
  output logic [SURFACE_BITS-1:0] surface
);

  rop_quad current;
  bit      taken;

  initial begin
    valid = 1'b0;
    data = '0;
    be = '0;
    addr = '0;
    surface = '0;
    current = null;
    taken = 0;
  end

  // Transfer, sampled as the DUT samples it. A quad taken at an edge that sees the
  // core reset low is lost with the rest of the work in flight.
  always @(posedge core_clk) begin
    if (valid && ready) begin
      if (core_rst_n) begin
        env.model.accept(current, PORT, env.cycle);
        env.port_accepted[PORT]++;
      end
      taken = 1;
    end
  end

  always @(negedge core_clk) begin
    if (taken) begin
      current = null;
      taken = 0;
    end

    if (current == null && env.port_queue[PORT].size() != 0) begin
      if (env.port_queue[PORT][0].gap > 0) begin
        env.port_queue[PORT][0].gap--;
      end else begin
        current = env.port_queue[PORT].pop_front();
        current.offered_after = env.model.caught_up;
      end
    end
    env.port_busy[PORT] = current != null;

    valid <= current != null;
    if (current != null) begin
      data <= current.data;
      be <= current.be;
      addr <= current.addr;
      surface <= current.surface;
    end
  end

  // A core reset may withdraw the quad at the port
  function automatic void withdraw();
    current = null;
    taken = 0;
  endfunction

endmodule
