// Two-flop synchronizer with an asynchronous clear.
module myna_sync_cell (
  input  wire clk,
  input  wire clear_n,
  input  wire d,
  output wire q
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
