// the Liberty models leave out cells described by a state table
`timescale 1ns / 1ps

module sg13g2_lgcp_1 (GATE, CLK, GCLK);
  input GATE;
  input CLK;
  output GCLK;
  reg enable;

  always @(CLK or GATE)
    if (!CLK) enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
