// Clock gate model for the four-state reset simulation
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  // An unknown enable keeps the gate closed. Icarus takes a step from 0 to x as a rising
  // edge, so passing the x on would clock, and so reset, every flop behind a gate whose
  // enable is still unknown.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
