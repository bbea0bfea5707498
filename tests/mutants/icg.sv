// Integrated clock gate for the proofs, with the enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic state;

  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end

  assign GCLK = CLK & state;

endmodule
