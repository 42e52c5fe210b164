// Glitch-free only for a static select: a 2:1 clock mux built from kit cells.
module myna_clk_mux (
  input  wire clk_func,
  input  wire clk_test,
  input  wire select,   // 1 selects clk_test
  output wire clk_out
);

  wire select_n;

  // ASAP7 has no mux cell, so the mux is an AO22 with an inverted select.
  // The constraints name u_cell/Y as the clock mux output.
  INVx1_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
