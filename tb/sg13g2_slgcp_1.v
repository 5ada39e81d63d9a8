// Behavioural clock gate for Verilator runs of the bench outside sign-off, which models kit cells from Liberty.
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  initial enable = 1'b0;

  // Latch open while CLK is low.
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
