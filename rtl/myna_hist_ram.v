// One 128x64 two-port sample history memory.
module myna_hist_ram (
  input  wire        clk,
  input  wire        write,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  // Words are always written whole.
  fakeregfile_128x64 u_ram (
    .wclk      (clk),
    .rclk      (clk),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wen_in    (write),
    .ren_in    (read),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
