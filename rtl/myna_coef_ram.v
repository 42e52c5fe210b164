// One 64x21 single-port coefficient memory of a MAC slice.
module myna_coef_ram (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [5:0]  address,
  input  wire [20:0] write_data,
  output wire [20:0] read_data
);

  fakeram7_64x21 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
