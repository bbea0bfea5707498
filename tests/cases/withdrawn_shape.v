// Bad input for scripts/check_withdrawn.tcl: one instance of the withdrawn 256x128 shape.
module withdrawn_shape (input clk, input [7:0] addr, output [127:0] data);
  fakeram_256x128 u_ram (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(addr), .wd_in(128'h0), .rd_out(data));
endmodule
