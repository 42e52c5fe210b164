`timescale 1ns/1ps

// Scan shift flush of the netlist through every chain.
module scan_shift_tb;

  // Chain lengths, inversions and flop order as traced from the layout
  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;   // scan_clk, 100 MHz

  localparam int PORT_CHAINS = 8;       // width of scan_in and scan_out

  function automatic int longest_chain();
    int longest = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      if (SCAN_LENGTH[i] > longest) begin
        longest = SCAN_LENGTH[i];
      end
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int SHIFTS = 2 * LONGEST + 32;
  localparam int WATCHDOG_CYCLES = SHIFTS + 200;

  // DUT PORTS
  logic        clk_core = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_div2_n = 1'b0;
  logic        rst_div4_n = 1'b0;
  logic        div_sync = 1'b0;
  logic        smp_in_valid = 1'b0;
  logic [31:0] smp_in_data = '0;
  wire         smp_out_valid;
  wire  [31:0] smp_out_data;
  logic        slot_start = 1'b0;
  logic        slot_dl = 1'b0;
  logic        leak_valid = 1'b0;
  logic [23:0] leak_power = '0;
  logic [8:0]  leak_prb = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  myna_gbf dut (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_div2_n    (rst_div2_n),
    .rst_div4_n    (rst_div4_n),
    .div_sync      (div_sync),
    .smp_in_valid  (smp_in_valid),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_data  (smp_out_data),
    .slot_start    (slot_start),
    .slot_dl       (slot_dl),
    .leak_valid    (leak_valid),
    .leak_power    (leak_power),
    .leak_prb      (leak_prb),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain gets its own 16-bit LFSR stream, so that a swapped or
  // shortened chain cannot repeat its neighbour's data.
  logic [15:0] lfsr [SCAN_CHAINS];
  logic        sent [SCAN_CHAINS][SHIFTS];

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // CHECKING
  int errors = 0;
  int chain_errors [SCAN_CHAINS];
  int chain_checked [SCAN_CHAINS];
  int cell_errors [SCAN_CHAINS];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // Every flop is compared with the bit that its place on the chain should
  // hold, because a chain stitched in another order than the table still
  // gives the right bits at scan_out.
  task automatic check_cell(int chain, int position, bit parity, string name, logic qn, int cycle);
    logic want;

    if (cycle > position) begin
      want = ~(sent[chain][cycle - 1 - position] ^ parity);
      if (qn !== want) begin
        cell_errors[chain]++;
        fail($sformatf("chain %0d, shift %0d: flop %0d (%s) has QN %b, expected %b", chain, cycle, position, name, qn,
                       want));
      end
    end
  endtask

  task automatic finish_run();
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d errors, %0d flop errors", i, SCAN_LENGTH[i],
               SCAN_INVERTING[i] ? "inverting" : "non-inverting", chain_checked[i], chain_errors[i],
               cell_errors[i]);
    end
    if (errors != 0) begin
      $error("%0d scan errors", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_CYCLES * SCAN_PERIOD);
    $error("watchdog: no result after %0d scan_clk cycles", WATCHDOG_CYCLES);
    $display("SCAN FAIL");
    $finish;
  end

  // SEQUENCE
  // clk_core stays low throughout, so only scan_clk reaches the flops. The
  // resets stay asserted, because scan_mode must hold every domain's reset
  // inactive on its own.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (SCAN_CHAINS != PORT_CHAINS) begin
      $error("the chain table has %0d chains, the block has %0d scan ports", SCAN_CHAINS, PORT_CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      lfsr[i] = 16'hACE1 ^ (16'h1F35 * (i + 1));
      chain_errors[i] = 0;
      chain_checked[i] = 0;
      cell_errors[i] = 0;
    end
    $display("flushing %0d scan_clk cycles, longest chain %0d flops", SHIFTS, LONGEST);

    // Functional mode, with every flop still unknown
    #(SCAN_PERIOD);
    if (scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %b with scan_mode low, before any shift", scan_out));
    end

    // Shift
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_PERIOD / 2);

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        logic bit_value;

        // The bit that reaches scan_out just before the last edge is forced
        // to read as 1, for the gating check that follows.
        if (cycle == SHIFTS - SCAN_LENGTH[i]) begin
          bit_value = ~SCAN_INVERTING[i];
        end else begin
          bit_value = lfsr[i][0];
        end
        lfsr[i] = lfsr_step(lfsr[i]);
        sent[i][cycle] = bit_value;
        scan_in[i] = bit_value;
      end

      // Compare just before the rising edge, after all earlier edges.
      #(SCAN_PERIOD / 2 - 0.1);
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        if (cycle >= SCAN_LENGTH[i]) begin
          logic want;

          want = sent[i][cycle - SCAN_LENGTH[i]] ^ SCAN_INVERTING[i];
          chain_checked[i]++;
          if (scan_out[i] !== want) begin
            chain_errors[i]++;
            fail($sformatf("chain %0d, shift %0d: scan_out is %b, expected %b", i, cycle, scan_out[i], want));
          end
        end
      end
      check_cells(cycle);
      #0.1;
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end

    // Gating
    #(SCAN_PERIOD / 2);
    if (scan_out !== 8'hFF) begin
      fail($sformatf("scan_out is %b after the flush, expected all ones", scan_out));
    end
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(SCAN_PERIOD);
    if (scan_out !== 8'h00) begin
      fail($sformatf("scan_out is %b with scan_mode low, after the flush", scan_out));
    end

    finish_run();
  end

endmodule
