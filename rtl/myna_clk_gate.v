// Integrated clock gate at the root of a gated register group.
module myna_clk_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire clk_gated
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_gated)
  );

endmodule
