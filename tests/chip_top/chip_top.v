// One block instance with a register master and a report source around it.
module chip_top (
  input wire clk_core
);

  // DIVIDER
  wire div_bit0_n;        // chip clk_div2
  wire div_bit1_n;        // chip clk_div4
  wire div_bit1_next;

  DFFHQNx1_ASAP7_75t_R u_div_bit0 (.CLK(clk_core), .D(div_bit0_n), .QN(div_bit0_n));
  XOR2xp5_ASAP7_75t_R u_div_carry (.A(div_bit0_n), .B(div_bit1_n), .Y(div_bit1_next));
  DFFHQNx1_ASAP7_75t_R u_div_bit1 (.CLK(clk_core), .D(div_bit1_next), .QN(div_bit1_n));

  // REGISTER MASTER
  wire awvalid_n;
  wire [11:0] awaddr;     // bit 2 only, the lowest that the block reads
  wire [31:0] wdata;      // bit 0 only
  wire bready_n;
  wire arvalid_n;
  wire rready_n;
  wire awready_n;
  wire bvalid_n;
  wire rvalid_n;
  wire rdata_n;
  wire awready;
  wire bvalid;
  wire rvalid;
  wire [31:0] rdata;      // bit 0 only

  DFFHQNx1_ASAP7_75t_R u_master_awvalid (.CLK(div_bit0_n), .D(awready_n), .QN(awvalid_n));
  DFFHQNx1_ASAP7_75t_R u_master_awaddr (.CLK(div_bit0_n), .D(awaddr[2]), .QN(awaddr[2]));
  DFFHQNx1_ASAP7_75t_R u_master_wdata (.CLK(div_bit0_n), .D(wdata[0]), .QN(wdata[0]));
  DFFHQNx1_ASAP7_75t_R u_master_bready (.CLK(div_bit0_n), .D(bvalid_n), .QN(bready_n));
  DFFHQNx1_ASAP7_75t_R u_master_arvalid (.CLK(div_bit0_n), .D(rvalid_n), .QN(arvalid_n));
  DFFHQNx1_ASAP7_75t_R u_master_rready (.CLK(div_bit0_n), .D(rdata_n), .QN(rready_n));

  DFFHQNx1_ASAP7_75t_R u_master_awready (.CLK(div_bit0_n), .D(awready), .QN(awready_n));
  DFFHQNx1_ASAP7_75t_R u_master_bvalid (.CLK(div_bit0_n), .D(bvalid), .QN(bvalid_n));
  DFFHQNx1_ASAP7_75t_R u_master_rvalid (.CLK(div_bit0_n), .D(rvalid), .QN(rvalid_n));
  DFFHQNx1_ASAP7_75t_R u_master_rdata (.CLK(div_bit0_n), .D(rdata[0]), .QN(rdata_n));

  // REPORT SOURCE
  wire leak_valid_n;
  wire [23:0] leak_power; // bit 0 only
  wire [8:0] leak_prb;    // bit 0 only

  DFFHQNx1_ASAP7_75t_R u_report_valid (.CLK(div_bit1_n), .D(leak_valid_n), .QN(leak_valid_n));
  DFFHQNx1_ASAP7_75t_R u_report_power (.CLK(div_bit1_n), .D(leak_power[0]), .QN(leak_power[0]));
  DFFHQNx1_ASAP7_75t_R u_report_prb (.CLK(div_bit1_n), .D(leak_prb[0]), .QN(leak_prb[0]));

  // BLOCK
  myna_gbf u_gbf0 (
    .clk_core(clk_core),
    .s_axi_awvalid(awvalid_n),
    .s_axi_awaddr(awaddr),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready_n),
    .s_axi_arvalid(arvalid_n),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready_n),
    .s_axi_rdata(rdata),
    .leak_valid(leak_valid_n),
    .leak_power(leak_power),
    .leak_prb(leak_prb)
  );

endmodule
