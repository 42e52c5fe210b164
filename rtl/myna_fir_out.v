// Rounding, saturation and the sample output port of the filter.
module myna_fir_out (
  input  wire        clk,
  input  wire        arst_n,

  // OUTPUT TAG
  input  wire        last_step,
  input  wire [4:0]  last_shift,
  input  wire        last_coef_valid,

  // SUMS FROM SLICE 0
  input  wire        sum_valid,
  input  wire [39:0] sum_i,
  input  wire [39:0] sum_q,

  // SAMPLE PORT
  output reg         smp_out_valid,
  output reg  [31:0] smp_out_data
);

  reg        [4:0]  shift;
  reg               coef_valid;

  reg               round_valid;
  reg signed [40:0] round_i;
  reg signed [40:0] round_q;

  wire       [40:0] round_bias;
  wire signed [40:0] shifted_i;
  wire signed [40:0] shifted_q;
  wire       [15:0] limited_i;
  wire       [15:0] limited_q;

  function [15:0] limit;
    input [40:0] value;
    begin
      if (value[40:15] == {26{value[40]}}) begin
        limit = value[15:0];
      end else if (value[40]) begin
        limit = 16'h8000;
      end else begin
        limit = 16'h7FFF;
      end
    end
  endfunction

  // OUTPUT TAG
  // The tag is taken when the last step of an output is issued, and the next
  // output's last step comes at least 16 cycles later, well after the sum.
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      shift      <= 5'd0;
      coef_valid <= 1'b0;
    end else if (last_step) begin
      shift      <= last_shift;
      coef_valid <= last_coef_valid;
    end
  end

  // ROUNDING
  assign round_bias = (41'd1 << shift) >> 1;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    if (sum_valid) begin
      round_i <= $signed({sum_i[39], sum_i}) + $signed(round_bias);
      round_q <= $signed({sum_q[39], sum_q}) + $signed(round_bias);
    end
  end

  // SHIFT AND SATURATION
  assign shifted_i = round_i >>> shift;
  assign shifted_q = round_q >>> shift;

  assign limited_i = limit(shifted_i);
  assign limited_q = limit(shifted_q);

  // OUTPUT PORT REGISTER
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      smp_out_valid <= 1'b0;
    end else begin
      smp_out_valid <= round_valid;
    end
  end

  always @(posedge clk) begin
    if (round_valid) begin
      smp_out_data <= coef_valid ? {limited_i, limited_q} : 32'd0;
    end
  end

endmodule
