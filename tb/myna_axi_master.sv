`timescale 1ns/1ps

// AXI4-Lite master and protocol monitor of the testbench.
module myna_axi_master (
  input  logic        clk,            // clk_core
  input  logic        div2_first,     // the current core cycle begins a clk_div2 cycle
  input  longint      now_edge,       // rising edges of clk_core so far
  input  logic        quiet,          // clk_div2 domain in or near reset: abort and check nothing
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  int errors = 0;
  int timeout_cycles = 4000;          // clk_div2 cycles before a transaction is given up

  // RESULT OF THE LAST TRANSFER
  bit        last_ok;
  logic [31:0] last_rdata;
  longint    last_offer_edge;          // edge that began the cycle of the first valid
  longint    last_w_accept_edge;       // edge that completed the AW/W handshake
  longint    last_r_accept_edge;
  longint    last_b_edge;              // edge that completed the B handshake
  longint    last_r_edge;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  task automatic error(input string text);
    errors++;
    $display("ERROR axi %0t edge %0d: %s", $realtime, now_edge, text);
  endtask

  // Called at a falling edge of clk_core. Returns at the falling edge of
  // the first core cycle of a clk_div2 cycle, this one if it is such.
  task automatic align();
    while (!div2_first) @(negedge clk);
  endtask

  task automatic next_div2();
    do @(negedge clk); while (!div2_first);
  endtask

  // WRITE, READ OR BOTH
  // Drives the channels as the protocol allows. The write is offered
  // w_lag clk_div2 cycles after the read, and BREADY or RREADY is held low
  // for resp_delay clk_div2 cycles after the response is seen.
  task automatic transfer(input bit do_write, input bit do_read,
                          input logic [11:0] w_addr, input logic [31:0] w_data,
                          input logic [3:0] w_strb, input logic [11:0] r_addr,
                          input int resp_delay, input int w_lag = 0);
    bit w_accepted, b_done, r_accepted, r_done;
    int b_wait, r_wait, cycles;

    w_accepted = !do_write;
    b_done = !do_write;
    r_accepted = !do_read;
    r_done = !do_read;
    b_wait = 0;
    r_wait = 0;
    cycles = 0;
    last_ok = 0;
    last_rdata = 'x;

    align();
    last_offer_edge = now_edge;
    if (do_read) begin
      araddr = r_addr;
      arvalid = 1;
    end

    forever begin
      if (do_write && !w_accepted && cycles == w_lag) begin
        awaddr = w_addr;
        wdata = w_data;
        wstrb = w_strb;
        awvalid = 1;
        wvalid = 1;
      end
      // Ready and valid seen now are held for the whole clk_div2 cycle, so
      // a handshake seen here completes at the edge that ends it.
      bready = !b_done && bvalid && b_wait >= resp_delay;
      rready = !r_done && rvalid && r_wait >= resp_delay;
      if (!w_accepted && awvalid && awready && wready) begin
        w_accepted = 1;
        last_w_accept_edge = now_edge + 2;
      end
      if (!r_accepted && arvalid && arready) begin
        r_accepted = 1;
        last_r_accept_edge = now_edge + 2;
      end
      if (bready) begin
        b_done = 1;
        last_b_edge = now_edge + 2;
      end
      if (rready) begin
        r_done = 1;
        last_rdata = rdata;
        last_r_edge = now_edge + 2;
      end
      if (bvalid && !b_done)
        b_wait++;
      if (rvalid && !r_done)
        r_wait++;
      if (quiet || cycles >= timeout_cycles)
        break;

      next_div2();
      cycles++;
      if (w_accepted) begin
        awvalid = 0;
        wvalid = 0;
      end
      if (r_accepted)
        arvalid = 0;
      bready = 0;
      rready = 0;
      if (w_accepted && b_done && r_accepted && r_done) begin
        last_ok = 1;
        break;
      end
    end

    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    if (!last_ok && !quiet)
      error($sformatf("transfer timed out (write %0d at 0x%03h, read %0d at 0x%03h)",
                      do_write, w_addr, do_read, r_addr));
  endtask

  // PROTOCOL MONITOR
  // Sampled in the first core cycle of every clk_div2 cycle. Outstanding
  // responses are forgotten while the domain is quiet.
  bit     write_outstanding = 0;
  bit     read_outstanding = 0;
  logic   prev_bvalid = 0;
  logic   prev_rvalid = 0;
  logic [31:0] prev_rdata;
  logic   prev_bready = 0;
  logic   prev_rready = 0;
  logic   prev_awready = 0;
  bit     check_on = 0;

  // Called once a cycle, after the master's own tasks have driven the cycle.
  task automatic monitor_cycle();
    if (quiet) begin
      write_outstanding = 0;
      read_outstanding = 0;
      prev_bvalid = 0;
      prev_rvalid = 0;
      prev_bready = 0;
      prev_rready = 0;
      prev_awready = 0;
    end else if (div2_first && check_on) begin
      if (awready !== wready)
        error("AWREADY and WREADY differ");
      if (awready && !(awvalid && wvalid))
        error("write accepted without both AWVALID and WVALID");
      if (awready && prev_awready)
        error("AWREADY high for more than one cycle");
      if (arready && arvalid && awready && awvalid && wvalid)
        error("read and write accepted in the same cycle");
      if ((awready && awvalid) || (arready && arvalid)) begin
        if (write_outstanding || read_outstanding)
          error("transaction accepted before the last response was taken");
      end

      // responses
      if (prev_bvalid && !prev_bready && !bvalid)
        error("BVALID dropped before BREADY");
      if (prev_rvalid && !prev_rready && !rvalid)
        error("RVALID dropped before RREADY");
      if (prev_rvalid && !prev_rready && rvalid && rdata !== prev_rdata)
        error("RDATA changed while RVALID waited");
      if (bvalid && !write_outstanding)
        error("BVALID without an accepted write");
      if (rvalid && !read_outstanding)
        error("RVALID without an accepted read");
      if (bvalid && bresp !== 2'b00)
        error($sformatf("BRESP %b", bresp));
      if (rvalid && rresp !== 2'b00)
        error($sformatf("RRESP %b", rresp));

      // bookkeeping for the next clk_div2 cycle
      if (bvalid && bready)
        write_outstanding = 0;
      if (rvalid && rready)
        read_outstanding = 0;
      if (awready && awvalid && wvalid)
        write_outstanding = 1;
      if (arready && arvalid)
        read_outstanding = 1;
      prev_bvalid = bvalid;
      prev_rvalid = rvalid;
      prev_rdata = rdata;
      prev_bready = bready;
      prev_rready = rready;
      prev_awready = awready;
    end
  endtask

endmodule
