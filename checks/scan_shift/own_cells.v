`timescale 1ns/1ps

// the enable latch is open while CLK is low, and the test enable forces the clock through
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_dllrq_1 (
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B,
  output wire Q
);
  reg state;

  always @*
    if (!RESET_B) state = 1'b0;
    else if (!GATE_N) state = D;

  assign Q = state;
endmodule
