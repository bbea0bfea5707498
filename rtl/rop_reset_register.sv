// Reset input register, one for each clock domain
module rop_reset_register (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_n
);

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
  end

endmodule
