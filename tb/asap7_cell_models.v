// Behavioural models of the ASAP7 cells that the RTL instantiates, for simulation only.
`timescale 1ns/1ps

module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);
  assign Y = ~A;
endmodule

module HB3xp67_ASAP7_75t_L (
  output Y,
  input  A
);
  assign Y = A;
endmodule

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      CLK
);
  always @(posedge CLK)
    QN <= ~D;
endmodule

// The latch is open while CLK is low, so the enable seen at a rising edge
// is the one from before it.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
