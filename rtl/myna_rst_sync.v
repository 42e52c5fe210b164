// Reset synchronizer of one clock domain.
module myna_rst_sync #(
  parameter LONE_RESET = 1   // 0 for the core domain, which has no reset of its own
) (
  input  wire clk,
  input  wire rst_core_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire rst_lone_n,   // unused without a lone reset
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire scan_mode,
  output wire arst_n,
  output wire srst
);

  wire clear_n;
  wire arst_sync;

  // Scan mode holds the clears off so that the synchronizer flops shift.
  assign clear_n = rst_core_n | scan_mode;

  // BLOCK RESET
  myna_sync_cell u_sync_arst (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (1'b1),
    .q       (arst_sync)
  );

  assign arst_n = arst_sync | scan_mode;

  // LONE RESET
  generate
    if (LONE_RESET != 0) begin : g_lone
      wire srst_sync;

      myna_sync_cell u_sync_srst (
        .clk     (clk),
        .clear_n (clear_n),
        .d       (~rst_lone_n),
        .q       (srst_sync)
      );

      assign srst = srst_sync & ~scan_mode;
    end else begin : g_no_lone
      assign srst = 1'b0;
    end
  endgenerate

endmodule
