`timescale 1ns/1ps

// Self-checking top-level testbench of myna_gbf.
module myna_gbf_tb;

  parameter int SLICES = 8;
  localparam int TAPS = 8 * SLICES;
  localparam int GROUPS = TAPS / 8;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_LATENCY = 32;
  localparam int MAX_REGEN_DIV2 = 1024;

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_BUILD = 12'h004;
  localparam logic [11:0] A_CTRL = 12'h008;
  localparam logic [11:0] A_SETTING = 12'h010;
  localparam logic [11:0] A_OUT_SHIFT = 12'h014;
  localparam logic [11:0] A_SUBBAND = 12'h018;
  localparam logic [11:0] A_AVG_CFG = 12'h01C;
  localparam logic [11:0] A_LAST_PRB = 12'h020;
  localparam logic [11:0] A_THRESH0 = 12'h024;
  localparam logic [11:0] A_WEIGHT = 12'h040;
  localparam logic [11:0] A_DIRECT_WR = 12'h0C0;
  localparam logic [11:0] A_SHAPE_ADDR = 12'h0D0;
  localparam logic [11:0] A_SHAPE_WDATA0 = 12'h0D4;
  localparam logic [11:0] A_SHAPE_WDATA1 = 12'h0D8;
  localparam logic [11:0] A_SHAPE_CMD = 12'h0DC;
  localparam logic [11:0] A_SHAPE_RDATA0 = 12'h0E0;
  localparam logic [11:0] A_SHAPE_RDATA1 = 12'h0E4;
  localparam logic [11:0] A_STATUS = 12'h100;
  localparam logic [11:0] A_DROP_COUNT = 12'h104;
  localparam logic [11:0] A_SKIP_COUNT = 12'h108;
  localparam logic [11:0] A_REGEN_COUNT = 12'h10C;
  localparam logic [11:0] A_REGEN_CYCLES = 12'h110;
  localparam logic [11:0] A_PEAK_LOWER = 12'h114;
  localparam logic [11:0] A_PEAK_UPPER = 12'h118;

  // STATUS bits
  localparam int S_ACTIVE = 0;
  localparam int S_COMPLETE = 1;
  localparam int S_COEF_VALID = 2;
  localparam int S_RUNNING = 3;
  localparam int S_CLEARING = 6;
  localparam int S_OVERRUN = 8;
  localparam int S_PHASE_ERROR = 9;

  typedef enum {K_NONE, K_RO, K_RW, K_WO, K_STATUS, K_COUNT, K_LIVE} kind_t;

  // PLUSARGS
  string test_name = "case";
  string case_list = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.8889;
  longint watchdog_cycles = 400000;

  // CLOCKS
  logic clk_core = 0;
  logic scan_clk = 0;
  bit   scan_clk_on = 0;
  real  high_ns;
  real  low_ns;
  real  cycle_ns;
  real  drive_ns;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    cycle_ns = period_ps / 1000.0;
    drive_ns = period_ps / 8 / 1000.0;
    forever begin
      #(low_ns) clk_core = 1;
      #(high_ns) clk_core = 0;
    end
  end

  // scan_clk toggles only in tests that ask for it, with scan_mode low,
  // and stops low when the test is over.
  initial begin
    forever begin
      wait (scan_clk_on);
      #5.0 scan_clk = scan_clk_on && !scan_clk;
    end
  end

  // DUT
  // The resets start high so that asserting them at start-up is an edge,
  // which four-state simulation needs to clear the asynchronous resets.
  logic        rst_core_n = 1;
  logic        rst_div2_n = 1;
  logic        rst_div4_n = 1;
  logic        div_sync = 0;
  logic        smp_in_valid = 0;
  logic [31:0] smp_in_data = 0;
  wire         smp_out_valid;
  wire  [31:0] smp_out_data;
  logic        slot_start = 0;
  logic        slot_dl = 0;
  logic        leak_valid = 0;
  logic [23:0] leak_power = 0;
  logic [8:0]  leak_prb = 0;
  wire         s_axi_awvalid;
  wire         s_axi_awready;
  wire  [11:0] s_axi_awaddr;
  wire         s_axi_wvalid;
  wire         s_axi_wready;
  wire  [31:0] s_axi_wdata;
  wire  [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  wire         s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arvalid;
  wire         s_axi_arready;
  wire  [11:0] s_axi_araddr;
  wire         s_axi_rvalid;
  wire         s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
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

  // CYCLES AND DIVIDER PHASE
  // Edge n of clk_core begins core cycle n. Inputs driven in cycle n are
  // captured at edge n + 1, and outputs seen in cycle n were launched at
  // edge n. Cycle n has phase p = (n - phase_edge) mod 4.
  longint edge_count = 0;
  longint phase_edge = 0;
  longint phase_load_edge = -1;
  longint phase_load_value = 0;

  logic div2_first = 0;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    if (edge_count == phase_load_edge)
      phase_edge = phase_load_value;
    div2_first = (phase_of(edge_count) % 2) == 0;
  end

  function automatic int phase_of(input longint at_edge);
    longint diff;
    diff = (at_edge - phase_edge) % 4;
    if (diff < 0)
      diff += 4;
    return int'(diff);
  endfunction

  function automatic int phase_now();
    return phase_of(edge_count);
  endfunction

  // first edge after `after` that begins a clk_div2 (step 2) or clk_div4 (step 4) cycle
  function automatic longint next_div_edge(input longint after, input int step);
    longint at_edge;
    at_edge = after + 1;
    while (phase_of(at_edge) % step != 0)
      at_edge++;
    return at_edge;
  endfunction

  // AXI MASTER
  logic axi_quiet = 1;

  myna_axi_master axi (
    .clk        (clk_core),
    .div2_first (div2_first),
    .now_edge   (edge_count),
    .quiet      (axi_quiet),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .awaddr     (s_axi_awaddr),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .bresp      (s_axi_bresp),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .araddr     (s_axi_araddr),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp)
  );

  // AXI REQUESTS
  // Every transfer goes through this one process, so that the master's
  // state machine is elaborated once however many places ask for one.
  bit          srv_write;
  bit          srv_read;
  logic [11:0] srv_waddr;
  logic [31:0] srv_wdata;
  logic [3:0]  srv_wstrb;
  logic [11:0] srv_raddr;
  int          srv_resp_delay;
  int          srv_w_lag;
  int          srv_issued = 0;
  int          srv_done = 0;
  event        srv_finished;
  bit          srv_ok;
  logic [31:0] srv_rdata;
  longint      srv_w_accept;
  longint      srv_r_accept;
  longint      srv_b_edge;
  longint      srv_r_edge;
  longint      srv_offer_edge;

  always begin
    wait (srv_issued != srv_done);
    axi.transfer(srv_write, srv_read, srv_waddr, srv_wdata, srv_wstrb, srv_raddr, srv_resp_delay,
                 srv_w_lag);
    srv_ok = axi.last_ok;
    srv_rdata = axi.last_rdata;
    srv_w_accept = axi.last_w_accept_edge;
    srv_r_accept = axi.last_r_accept_edge;
    srv_b_edge = axi.last_b_edge;
    srv_r_edge = axi.last_r_edge;
    srv_offer_edge = axi.last_offer_edge;
    if (srv_ok && srv_write)
      note_write(srv_waddr, srv_wdata, srv_wstrb);
    srv_done++;
    -> srv_finished;
  end

  // Called at a falling edge. Returns when the transfer is over, with its
  // results in srv_ok and the other srv_ fields.
  task automatic axi_call(input bit do_write, input bit do_read, input logic [11:0] w_addr,
                          input logic [31:0] w_data, input logic [3:0] w_strb,
                          input logic [11:0] r_addr, input int resp_delay = 0,
                          input int w_lag = 0);
    int ticket;
    // Every caller waits on the same event, which the simulator serves far
    // faster than a wait on an expression of its own.
    while (srv_issued != srv_done)
      @(srv_finished);
    srv_write = do_write;
    srv_read = do_read;
    srv_waddr = w_addr;
    srv_wdata = w_data;
    srv_wstrb = w_strb;
    srv_raddr = r_addr;
    srv_resp_delay = resp_delay;
    srv_w_lag = w_lag;
    srv_issued++;
    ticket = srv_issued;
    while (srv_done != ticket)
      @(srv_finished);
  endtask

  // ERRORS
  int     errors = 0;
  int     max_errors = 20;
  bit     finished = 0;
  longint outputs_checked = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t edge %0d: %s", $realtime, edge_count, text);
    if (errors + axi.errors >= max_errors)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    errors += axi.errors;
    $display("%0d outputs checked, %0d core cycles", outputs_checked, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "testbench failed");
    end
  endtask

  // RANDOM NUMBERS
  // A generator of the bench's own keeps runs the same in every simulator.
  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------
  // REFERENCE STATE
  // ---------------------------------------------------------------------

  typedef struct packed {
    logic       bank;
    logic       valid;
    logic [1:0] setting;
    logic [4:0] shift;
  } tag_t;

  typedef struct {
    logic [31:0]      data;
    longint           x2m_edge;
    bit               check;
    logic [2:0][31:0] cand;         // output from each candidate coefficient set
    logic [2:0]       cand_on;
  } expect_t;

  expect_t expq[$];
  bit      ref_outputs = 0;         // the reference, not a case file, predicts outputs

  // register mirror, by word address
  logic [31:0] regs[0:1023];

  // reset bookkeeping: captures at edges from..to are in reset
  longint core_from = 0;
  longint core_to = NEVER;
  longint div2_to = NEVER;
  longint div4_from = 0;
  longint div4_to = NEVER;
  longint axi_zero_from = NEVER;    // cycles in which AXI ready and valid must be low
  longint axi_zero_to = -1;
  longint quiet_from = 0;           // cycles in which the AXI master stands back
  longint quiet_to = NEVER;
  longint out_zero_from = NEVER;    // cycles in which smp_out_valid must be low
  longint out_zero_to = -1;
  longint avg_clear_end = -1;       // reports captured up to here meet the averager's clear
  bit     x_check_on = 0;
  bit     first_reset = 1;

  // sample path
  bit          ref_seen_slot;
  bit          ref_pair_open;
  longint      ref_pair_edge;
  logic [31:0] ref_pair_first;
  tag_t        ref_pair_tag;
  longint      ref_last_accept;
  logic [63:0] ref_words[$];
  bit          ref_active;
  bit          ref_coef_valid;
  logic [1:0]  ref_setting;
  logic [4:0]  ref_shift;
  bit          ref_overrun;
  bit          ref_phase_error;
  logic [7:0]  ref_parity;
  int          ref_skip_count;
  logic        ref_prev_dl;

  // coefficient banks
  int coef[0:1][0:3][0:63];
  bit coef_known[0:1][0:3][0:63];
  bit coef_bad[0:1][0:3][0:63];

  // Candidate coefficient sets, for a swap whose outcome the interface
  // leaves open. Pairs that start while they are active expect one of
  // the sets, and every such output must agree on the same one.
  int         cand_coef[0:2][0:3][0:63];
  int         cand_sets = 0;
  bit         cand_active = 0;
  bit         cand_arm = 0;         // the next slot_start activates the sets
  bit         cand_defer = 0;       // ... and its swap or skip is booked later
  longint     cand_slot_edge = -1;
  logic [2:0] cand_match;           // sets that every candidate output agreed with
  int         cand_outputs = 0;
  bit         cand_mixed = 0;
  bit         ref_pair_cand;

  // averager and regenerator
  logic [31:0] avg_mem[0:1][0:255];
  logic [31:0] ref_peak[0:1];
  logic [31:0] ref_snap[0:1];
  logic [8:0]  cfg_lo;
  logic [8:0]  cfg_hi;
  logic [3:0]  cfg_alpha;
  logic [7:0]  cfg_width;
  logic [8:0]  cfg_last;
  longint      ref_last_report;
  bit          ref_pending;
  int          ref_drop_count;
  int          ref_regen_count;
  bit          ref_regen_busy = 0;
  longint      ref_trigger_edge;
  logic [1:0]  ref_level;
  logic [63:0] shape_mem[0:255];
  bit          shape_known[0:255];
  logic [31:0] ref_shape_rdata0;
  logic [31:0] ref_shape_rdata1;

  // ---------------------------------------------------------------------
  // REGISTER MAP TABLE
  // ---------------------------------------------------------------------

  function automatic kind_t reg_kind(input logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      A_ID, A_BUILD: return K_RO;
      A_CTRL, A_SETTING, A_OUT_SHIFT, A_SUBBAND, A_AVG_CFG, A_LAST_PRB,
      A_SHAPE_ADDR, A_SHAPE_WDATA0, A_SHAPE_WDATA1: return K_RW;
      12'h024, 12'h028, 12'h02C: return K_RW;
      A_DIRECT_WR, A_SHAPE_CMD: return K_WO;
      A_STATUS: return K_STATUS;
      A_DROP_COUNT, A_SKIP_COUNT, A_REGEN_COUNT: return K_COUNT;
      A_SHAPE_RDATA0, A_SHAPE_RDATA1, A_REGEN_CYCLES, A_PEAK_LOWER, A_PEAK_UPPER: return K_LIVE;
      default: begin
        if (a >= A_WEIGHT && a <= 12'h0BC)
          return K_RW;
        return K_NONE;
      end
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(input logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      A_ID: return 32'h4D47_0100;
      A_BUILD: return {16'h0, 8'(TAPS), 4'h0, 4'(SLICES)};
      A_CTRL: return 32'h3;
      A_OUT_SHIFT: return 32'd19;
      A_SUBBAND: return 32'h00AB_0064;
      A_AVG_CFG: return 32'h0000_0804;
      A_LAST_PRB: return 32'd272;
      12'h024, 12'h028, 12'h02C: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  // bits that a read-write register stores
  function automatic logic [31:0] reg_mask(input logic [11:0] addr);
    logic [11:0] a;
    a = {addr[11:2], 2'b00};
    case (a)
      A_CTRL, A_SETTING: return 32'h3;
      A_OUT_SHIFT: return 32'h1F;
      A_SUBBAND: return 32'h01FF_01FF;
      A_AVG_CFG: return 32'h0000_FF0F;
      A_LAST_PRB: return 32'h1FF;
      A_SHAPE_ADDR: return 32'hFF;
      A_SHAPE_WDATA0, A_SHAPE_WDATA1: return 32'hFFFF_FFFF;
      12'h024, 12'h028, 12'h02C: return 32'hFFFF_FFFF;
      default: begin
        if (a >= A_WEIGHT && a <= 12'h0BC)
          return 32'hFFF;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(input logic [31:0] old, input logic [31:0] data,
                                               input logic [3:0] strb);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  function automatic logic [31:0] ctrl_now();
    return regs[A_CTRL >> 2];
  endfunction

  // ---------------------------------------------------------------------
  // REFERENCE: RESETS
  // ---------------------------------------------------------------------

  task automatic mirror_registers_reset();
    for (int i = 0; i < 1024; i++)
      regs[i] = reg_reset(12'(i * 4));
    ref_overrun = 0;
    ref_phase_error = 0;
    ref_parity = 0;
    ref_skip_count = 0;
    ref_drop_count = 0;
    ref_regen_count = 0;
    ref_level = 0;
    ref_snap[0] = 0;
    ref_snap[1] = 0;
    ref_shape_rdata0 = 0;
    ref_shape_rdata1 = 0;
  endtask

  task automatic averager_reset();
    for (int e = 0; e < 2; e++) begin
      for (int d = 0; d < 256; d++)
        avg_mem[e][d] = 0;
      ref_peak[e] = 0;
    end
    cfg_lo = regs[A_SUBBAND >> 2][8:0];
    cfg_hi = regs[A_SUBBAND >> 2][24:16];
    cfg_alpha = regs[A_AVG_CFG >> 2][3:0];
    cfg_width = regs[A_AVG_CFG >> 2][15:8];
    cfg_last = regs[A_LAST_PRB >> 2][8:0];
    ref_last_report = -1000;
  endtask

  task automatic reference_core_reset();
    expq.delete();
    ref_words.delete();
    ref_seen_slot = 0;
    ref_pair_open = 0;
    ref_last_accept = -1000;
    ref_active = 0;
    ref_coef_valid = 0;
    ref_setting = 0;
    ref_shift = 19;
    ref_prev_dl = 0;
    ref_pending = 0;
    mirror_registers_reset();
    averager_reset();
  endtask

  // ---------------------------------------------------------------------
  // REFERENCE: FILTER
  // ---------------------------------------------------------------------

  function automatic logic [31:0] history_sample(input longint j);
    longint w;
    w = (j + 1) >>> 1;
    if (w < 0 || w >= ref_words.size())
      return 0;
    if (j % 2 == 0)
      return ref_words[w][31:0];
    return ref_words[w][63:32];
  endfunction

  function automatic logic [15:0] round_saturate(input longint acc_wide, input int shift);
    longint acc;
    longint r;
    longint q;
    acc = acc_wide & 64'h0000_00FF_FFFF_FFFF;
    if (acc[39])
      acc = acc | 64'hFFFF_FF00_0000_0000;
    r = acc + ((shift > 0) ? (64'sd1 <<< (shift - 1)) : 64'sd0);
    q = r >>> shift;
    if (q > 32767)
      q = 32767;
    if (q < -32768)
      q = -32768;
    return q[15:0];
  endfunction

  // false when a coefficient that the output needs was never written
  // Set -1 takes the coefficients from the tag's bank, 0 to 2 from a candidate set.
  function automatic bit filter_output(input longint m, input tag_t tag, output logic [31:0] data,
                                       input int set = -1);
    longint acc_i;
    longint acc_q;
    longint c;
    logic [31:0] x;
    data = 0;
    if (!tag.valid)
      return 1;
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < TAPS; k++) begin
      if (set < 0 && !coef_known[tag.bank][tag.setting][k])
        return 0;
      c = (set < 0) ? longint'(coef[tag.bank][tag.setting][k]) : longint'(cand_coef[set][tag.setting][k]);
      x = history_sample(2 * m - k);
      acc_i += c * longint'($signed(x[31:16]));
      acc_q += c * longint'($signed(x[15:0]));
    end
    data = {round_saturate(acc_i, tag.shift), round_saturate(acc_q, tag.shift)};
    return 1;
  endfunction

  task automatic note_parity(input tag_t tag);
    if (!tag.valid)
      return;
    for (int k = 0; k < TAPS; k++)
      if (coef_bad[tag.bank][tag.setting][k])
        ref_parity[k / 8] = 1;
  endtask

  function automatic bit core_in_reset(input longint at_edge);
    return at_edge >= core_from && at_edge <= core_to;
  endfunction

  // slot_start captured at this edge
  task automatic reference_slot(input bit swap);
    ref_seen_slot = 1;
    ref_pair_open = 0;
    if (cand_arm) begin
      cand_arm = 0;
      cand_active = 1;
      cand_slot_edge = edge_count + 1;
    end
    // a deferred swap or skip is booked by the test once STATUS shows it
    if (!(cand_active && cand_defer)) begin
      if (swap) begin
        ref_active = !ref_active;
        ref_coef_valid = 1;
      end else begin
        ref_skip_count++;
      end
    end
    ref_setting = regs[A_SETTING >> 2][1:0];
    ref_shift = regs[A_OUT_SHIFT >> 2][4:0];
    cfg_lo = regs[A_SUBBAND >> 2][8:0];
    cfg_hi = regs[A_SUBBAND >> 2][24:16];
    cfg_alpha = regs[A_AVG_CFG >> 2][3:0];
    cfg_width = regs[A_AVG_CFG >> 2][15:8];
    cfg_last = regs[A_LAST_PRB >> 2][8:0];
  endtask

  // sample captured at `at_edge`
  task automatic reference_sample(input longint at_edge, input logic [31:0] data);
    logic [31:0] out;
    expect_t entry;
    longint m;
    if (!ref_seen_slot)
      return;
    if (at_edge - ref_last_accept < 8) begin
      ref_overrun = 1;
      return;
    end
    ref_last_accept = at_edge;
    if (ref_pair_open && at_edge - ref_pair_edge >= 48)
      ref_pair_open = 0;
    if (!ref_pair_open) begin
      ref_pair_open = 1;
      ref_pair_first = data;
      ref_pair_edge = at_edge;
      ref_pair_tag = '{bank: ref_active, valid: ref_coef_valid, setting: ref_setting, shift: ref_shift};
      ref_pair_cand = cand_active;
      note_parity(ref_pair_tag);
      return;
    end
    ref_pair_open = 0;
    m = ref_words.size();
    ref_words.push_back({ref_pair_first, data});
    if (ref_outputs) begin
      entry.cand = 0;
      entry.cand_on = 0;
      if (ref_pair_cand) begin
        entry.check = 0;
        entry.data = 0;
        for (int i = 0; i < cand_sets; i++) begin
          void'(filter_output(m, ref_pair_tag, out, i));
          entry.cand[i] = out;
          entry.cand_on[i] = 1;
        end
      end else begin
        entry.check = filter_output(m, ref_pair_tag, out);
        if (!entry.check)
          fail($sformatf("bench: output %0d needs a coefficient that was never written", m));
        entry.data = out;
      end
      entry.x2m_edge = at_edge;
      expq.push_back(entry);
    end
  endtask

  // slot_dl captured at `edge`, after any slot_start of that edge
  task automatic reference_dl(input logic dl, input bit slot);
    if (ref_prev_dl && (!dl || slot))
      ref_pending = 1;
    ref_prev_dl = dl;
  endtask

  // ---------------------------------------------------------------------
  // REFERENCE: AVERAGER AND REGENERATOR
  // ---------------------------------------------------------------------

  function automatic logic [19:0] saturate20(input longint value);
    if (value > 524287)
      return 20'h7FFFF;
    if (value < -524288)
      return 20'h80000;
    return value[19:0];
  endfunction

  task automatic reference_regenerate();
    logic [31:0] peak;

    ref_snap[0] = ref_peak[0];
    ref_snap[1] = ref_peak[1];
    ref_peak[0] = 0;
    ref_peak[1] = 0;
    ref_pending = 0;
    peak = (ref_snap[0] > ref_snap[1]) ? ref_snap[0] : ref_snap[1];
    ref_level = 0;
    for (int i = 0; i < 3; i++)
      if (peak > regs[(A_THRESH0 >> 2) + i])
        ref_level++;
    reference_coefficients(!ref_active);
    ref_regen_busy = 1;
  endtask

  // coefficients that a regeneration at ref_level writes into `bank`
  task automatic reference_coefficients(input int bank);
    logic signed [11:0] weight[0:7];
    bit known;
    longint sum;
    logic [19:0] c;
    logic [15:0] shape;

    for (int j = 0; j < 8; j++)
      weight[j] = regs[(A_WEIGHT >> 2) + 8 * ref_level + j][11:0];
    for (int n = 0; n < 4; n++) begin
      for (int g = 0; g < GROUPS; g++) begin
        known = 1;
        for (int j = 0; j < 8; j++)
          known &= shape_known[64 * n + 8 * j + g];
        for (int q = 0; q < 4; q++) begin
          sum = 0;
          for (int j = 0; j < 8; j++) begin
            shape = shape_mem[64 * n + 8 * j + g][16 * q +: 16];
            sum += longint'(weight[j]) * longint'($signed(shape));
          end
          c = saturate20((sum + 64) >>> 7);
          for (int side = 0; side < 2; side++) begin
            int t;
            t = side ? TAPS - 1 - (4 * g + q) : 4 * g + q;
            coef[bank][n][t] = int'($signed(c));
            coef_known[bank][n][t] = known;
            coef_bad[bank][n][t] = 0;
          end
        end
      end
    end
  endtask

  // report captured at `at_edge`; returns 1 when it triggered a regeneration
  task automatic reference_report(input longint at_edge, input logic [23:0] power, input logic [8:0] prb,
                                  output bit triggered);
    int side;
    int distance;
    longint diff;
    logic [31:0] average;

    triggered = 0;
    if (at_edge >= div4_from && at_edge <= div4_to)
      return;
    if (at_edge <= avg_clear_end) begin
      ref_drop_count++;
      return;
    end
    if (at_edge == ref_last_report + 4) begin
      ref_drop_count++;
      return;
    end
    ref_last_report = at_edge;

    side = -1;
    if (prb < cfg_lo) begin
      side = 0;
      distance = cfg_lo - 1 - prb;
    end else if (prb > cfg_hi) begin
      side = 1;
      distance = prb - cfg_hi - 1;
    end
    if (side >= 0 && distance < 256) begin
      diff = longint'({power, 8'h00}) - longint'(avg_mem[side][distance]);
      diff = diff >>> cfg_alpha;
      average = 32'(longint'(avg_mem[side][distance]) + diff);
      avg_mem[side][distance] = average;
      if (distance < cfg_width && average > ref_peak[side])
        ref_peak[side] = average;
    end

    if (prb == cfg_last && ref_pending && ctrl_now()[0]) begin
      reference_regenerate();
      ref_trigger_edge = at_edge;
      triggered = 1;
    end
  endtask

  // ---------------------------------------------------------------------
  // DRIVER
  // ---------------------------------------------------------------------
  // Every input of the block is changed here, an eighth of a cycle after
  // the falling edge of clk_core. Test code runs at the falling edge and
  // leaves requests, and monitors sample just after the falling edge.

  // requests from test code
  bit          req_slot = 0;
  logic        req_slot_dl = 0;
  bit          req_swap = 0;
  bit          req_dl = 0;
  logic        req_dl_value = 0;
  bit          req_div_sync = 0;
  bit          req_report = 0;
  logic [23:0] req_power = 0;
  logic [8:0]  req_prb = 0;
  bit          req_probe = 0;
  bit          req_sample = 0;
  logic [31:0] req_sample_data = 0;
  bit [2:0]    req_assert = 0;      // rst_core_n, rst_div2_n, rst_div4_n
  bit [2:0]    req_release = 0;

  // sample stream
  bit          traffic_on = 0;
  int          traffic_gap_min = 9;
  int          traffic_gap_max = 10;
  int          traffic_wait = 0;

  // bulk stimulus for the counter runs
  bit          flood_reports = 0;   // a report in every clk_div4 cycle
  logic [8:0]  flood_prb = 9'd130;
  bit          flood_slots = 0;     // a slot_start every 16 core cycles, swap not predicted
  longint      flood_last_slot = -1000;

  // report in progress
  int          report_left = 0;
  bit          report_probe_mode = 0;
  logic [23:0] report_power;
  logic [8:0]  report_prb;
  bit          last_report_triggered = 0;

  // case events
  typedef struct {
    longint      cycle;
    byte         op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
  } event_t;

  event_t events[$];
  int     event_next = 0;
  bit     case_active = 0;
  longint base_edge = 0;
  longint case_first_sample = -1;
  longint case_last_sample = -1;
  longint case_sample_count = 0;
  longint case_last_accept = -1000;
  bit     case_seen_slot = 0;
  longint case_end_cycle = -1;
  logic [8:0] case_last_prb = 272;
  longint case_last_l_edge = -1;
  longint case_prev_report = -1000;

  task automatic start_report(input logic [23:0] power, input logic [8:0] prb, input bit probe);
    report_left = 4;
    report_probe_mode = probe;
    report_power = power;
    report_prb = prb;
  endtask

  task automatic apply_case_events(input longint cycle, inout bit slot, inout logic dl_value,
                                   inout bit sample, inout logic [31:0] sample_data);
    while (event_next < events.size() && events[event_next].cycle <= cycle) begin
      event_t ev;
      ev = events[event_next];
      event_next++;
      if (ev.cycle < cycle)
        continue;
      case (ev.op)
        "S": begin
          sample = 1;
          sample_data = ev.a;
        end
        "T": begin
          slot = 1;
          dl_value = ev.a[0];
        end
        "D": dl_value = ev.a[0];
        "L": begin
          if (phase_now() != 0)
            fail($sformatf("case: report at cycle %0d is not on a clk_div4 cycle", cycle));
          start_report(ev.a[23:0], ev.b[8:0], 0);
        end
        "E": case_end_cycle = cycle;
        default: ;
      endcase
    end
  endtask

  task automatic drive_cycle();
    longint capture;
    bit slot;
    logic dl_value;
    bit sample;
    logic [31:0] sample_data;
    bit triggered;

    capture = edge_count + 1;

    // resets act at once and are booked by edge
    if (req_assert[0]) begin
      rst_core_n = 0;
      if (ref_regen_busy)
        forget_shadow();
      ref_regen_busy = 0;
      core_from = capture;
      core_to = NEVER;
      div2_to = NEVER;
      if (div4_to < edge_count)
        div4_from = capture;
      div4_to = NEVER;
      // From a random start a synchronized reset may already be low, and
      // then the clear waits for the domain's next edge. The first reset of
      // a run is therefore checked from four cycles after its assertion.
      if (axi_zero_to < edge_count)
        axi_zero_from = capture + (first_reset ? 4 : 0);
      axi_zero_to = NEVER;
      if (quiet_to < edge_count)
        quiet_from = capture;
      quiet_to = NEVER;
      out_zero_from = capture + (first_reset ? 4 : 0);
      out_zero_to = NEVER;
      first_reset = 0;
      report_left = 0;
      reference_core_reset();
    end
    if (req_assert[1]) begin
      rst_div2_n = 0;
      if (ref_regen_busy)
        forget_shadow();
      ref_regen_busy = 0;
      div2_to = NEVER;
      if (axi_zero_to < edge_count)
        axi_zero_from = next_div_edge(edge_count, 2) + 4;
      axi_zero_to = NEVER;
      if (quiet_to < edge_count)
        quiet_from = capture;
      quiet_to = NEVER;
      mirror_registers_reset();
    end
    if (req_assert[2]) begin
      rst_div4_n = 0;
      if (div4_to < edge_count)
        div4_from = next_div_edge(edge_count, 4);
      div4_to = NEVER;
      report_left = 0;
    end
    if (req_release[0])
      rst_core_n = 1;
    if (req_release[1])
      rst_div2_n = 1;
    if (req_release[2])
      rst_div4_n = 1;
    if (req_release != 0) begin
      // a domain leaves reset at its second rising edge after the last release
      if (rst_core_n && core_to == NEVER) begin
        core_to = edge_count + 2;
        out_zero_to = core_to;
      end
      if (rst_core_n && rst_div2_n && div2_to == NEVER) begin
        div2_to = next_div_edge(edge_count, 2) + 2;
        quiet_to = div2_to - 1;
        axi_zero_to = div2_to + 1;
      end
      if (rst_core_n && rst_div4_n && div4_to == NEVER) begin
        div4_to = next_div_edge(edge_count, 4) + 4;
        avg_clear_end = div4_to + 4 * 256 + 8;
        averager_reset();
      end
    end
    req_assert = 0;
    req_release = 0;
    axi_quiet = capture >= quiet_from && capture <= quiet_to;

    // defaults for this cycle
    smp_in_valid = 0;
    slot_start = 0;
    div_sync = 0;
    slot = 0;
    dl_value = slot_dl;
    sample = 0;
    sample_data = 0;

    if (req_div_sync) begin
      div_sync = 1;
      req_div_sync = 0;
      if (core_in_reset(capture) || capture < core_from) begin
        phase_load_edge = capture + 1;
        phase_load_value = capture + 1;
      end else if (phase_of(capture + 1) != 0) begin
        ref_phase_error = 1;
      end
    end

    // directed requests
    if (req_slot) begin
      slot = 1;
      dl_value = req_slot_dl;
      req_slot = 0;
    end
    if (req_dl) begin
      dl_value = req_dl_value;
      req_dl = 0;
    end
    if (req_sample) begin
      sample = 1;
      sample_data = req_sample_data;
      req_sample = 0;
    end
    if (flood_slots && !slot && capture - flood_last_slot >= 16) begin
      slot = 1;
      dl_value = 0;
      flood_last_slot = capture;
    end
    if (traffic_on && !sample) begin
      if (traffic_wait <= 0) begin
        sample = 1;
        sample_data = random32();
        traffic_wait = random_range(traffic_gap_min, traffic_gap_max);
      end
    end
    traffic_wait--;

    // case events
    if (case_active)
      apply_case_events(edge_count - base_edge, slot, dl_value, sample, sample_data);

    // reports start on a clk_div4 cycle and last all of it
    if (flood_reports && !req_report && report_left == 0 && phase_now() == 0)
      start_report(24'h00_0100, flood_prb, 0);
    if (req_report && report_left == 0 && phase_now() == 0) begin
      start_report(req_power, req_prb, req_probe);
      req_report = 0;
    end
    if (report_left > 0) begin
      leak_valid = !report_probe_mode || report_left == 1;
      leak_power = report_power;
      leak_prb = report_prb;
      if (report_left == 1) begin
        reference_report(capture, report_power, report_prb, triggered);
        last_report_triggered = triggered;
        if (case_active)
          case_note_report(capture, report_prb);
      end
      report_left--;
    end else begin
      leak_valid = 0;
      leak_power = 0;
      leak_prb = 0;
    end

    // drive and book this cycle's inputs
    slot_start = slot;
    slot_dl = dl_value;
    smp_in_valid = sample;
    smp_in_data = sample ? sample_data : 32'h0;
    if (!core_in_reset(capture)) begin
      if (slot)
        reference_slot(req_swap);
      reference_dl(dl_value, slot);
      if (sample)
        reference_sample(capture, sample_data);
      if (case_active)
        case_note_sample(capture, slot, sample);
    end
  endtask

  // Monitors sample first, so that an input changed now can't reach them.
  always begin
    @(negedge clk_core);
    #(drive_ns);
    monitor_cycle();
    axi.monitor_cycle();
    drive_cycle();
  end

  // ---------------------------------------------------------------------
  // MONITORS
  // ---------------------------------------------------------------------

  longint      outputs_seen = 0;
  longint      last_output_edge = -1000;
  logic [31:0] prev_out_data;
  int          worst_latency = 0;
  longint      latency_sum = 0;
  logic [40:0] prev_axi_out;
  bit          monitor_on = 0;
  longint      outputs_zero = 0;

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
            s_axi_rresp, s_axi_rdata};
  endfunction

  task automatic monitor_cycle();
    if (monitor_on) begin
      // control outputs are never unknown once reset has acted
      if (x_check_on) begin
        if ($isunknown(smp_out_valid))
          fail("smp_out_valid is unknown");
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
          fail("an AXI ready or valid is unknown");
        if ($isunknown(scan_out))
          fail("scan_out is unknown");
        if (s_axi_bvalid === 1 && $isunknown(s_axi_bresp))
          fail("BRESP is unknown");
        if (s_axi_rvalid === 1 && $isunknown({s_axi_rresp, s_axi_rdata}))
          fail("RDATA or RRESP is unknown");
      end
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is %h with scan_mode low", scan_out));

      // no valid or ready while a domain is in reset
      if (edge_count >= out_zero_from && edge_count <= out_zero_to && smp_out_valid !== 0)
        fail("smp_out_valid high while the core domain is in reset");
      if (edge_count >= axi_zero_from && edge_count <= axi_zero_to &&
          {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
        fail("AXI ready or valid high while the clk_div2 domain is in reset");

      // AXI outputs change only on clk_div2 edges
      if (axi_outputs() !== prev_axi_out && phase_now() % 2 != 0 && !axi_quiet)
        fail($sformatf("AXI outputs changed at an edge of phase %0d, off the clk_div2 edges",
                       phase_now()));

      // sample outputs
      if (smp_out_valid === 1)
        check_output();
      else if (x_check_on && smp_out_data !== prev_out_data)
        fail("smp_out_data changed without smp_out_valid");
      if (expq.size() > 0 && edge_count - expq[0].x2m_edge > MAX_LATENCY + 16)
        begin
          fail($sformatf("output for the sample captured at edge %0d is missing",
                         expq[0].x2m_edge));
          void'(expq.pop_front());
        end
    end
    prev_axi_out = axi_outputs();
    prev_out_data = smp_out_data;
  endtask

  task automatic check_output();
    expect_t entry;
    int latency;
    if (edge_count - last_output_edge < 8)
      fail("outputs less than 8 core cycles apart");
    last_output_edge = edge_count;
    outputs_seen++;
    if (smp_out_data === 32'h0)
      outputs_zero++;
    if (expq.size() == 0) begin
      fail($sformatf("unexpected output %h", smp_out_data));
      return;
    end
    entry = expq.pop_front();
    latency = int'(edge_count - entry.x2m_edge);
    if (entry.check)
      outputs_checked++;
    if (entry.check && smp_out_data !== entry.data)
      fail($sformatf("output %0d is %h, expected %h (x[2m] captured at edge %0d)",
                     outputs_seen - 1, smp_out_data, entry.data, entry.x2m_edge));
    if (entry.cand_on != 0)
      check_candidates(entry);
    if (latency < 1)
      fail($sformatf("output came %0d edges after its newest sample", latency));
    if (latency > MAX_LATENCY)
      fail($sformatf("latency %0d core cycles, over %0d", latency, MAX_LATENCY));
    if (latency > worst_latency)
      worst_latency = latency;
    latency_sum += latency;
  endtask

  task automatic check_candidates(input expect_t entry);
    logic [2:0] hits;
    hits = 0;
    for (int i = 0; i < 3; i++)
      if (entry.cand_on[i] && smp_out_data === entry.cand[i])
        hits[i] = 1;
    cand_outputs++;
    outputs_checked++;
    if (hits == 0)
      fail($sformatf("output %0d is %h, from none of the coefficient sets (%h %h %h, in use %b)",
                     outputs_seen - 1, smp_out_data, entry.cand[0], entry.cand[1], entry.cand[2],
                     entry.cand_on));
    else if ((cand_match & hits) == 0 && !cand_mixed) begin
      cand_mixed = 1;
      fail($sformatf("output %0d is %h, from set %b, after outputs from set %b: the sets are mixed",
                     outputs_seen - 1, smp_out_data, hits, cand_match));
    end
    cand_match &= hits;
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    @(posedge clk_core);
    #(watchdog_cycles * cycle_ns);
    fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
    finish_run();
  end

  // ---------------------------------------------------------------------
  // TEST HELPERS
  // ---------------------------------------------------------------------

  // Called at a falling edge, returns n falling edges later.
  task automatic cycles(input int n);
    if (n <= 0)
      return;
    if (n > 1)
      #((n - 1) * cycle_ns + drive_ns / 2);
    @(negedge clk_core);
  endtask

  task automatic to_phase(input int p);
    while (phase_now() != p)
      @(negedge clk_core);
  endtask

  // bookkeeping of a write that the block has taken
  task automatic note_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [11:0] a;
    logic [7:0] shape_addr;
    a = {addr[11:2], 2'b00};
    case (reg_kind(a))
      K_RW: regs[a >> 2] = strobe_merge(regs[a >> 2], data, strb) & reg_mask(a);
      K_COUNT: begin
        if (a == A_DROP_COUNT)
          ref_drop_count = 0;
        if (a == A_SKIP_COUNT)
          ref_skip_count = 0;
        if (a == A_REGEN_COUNT)
          ref_regen_count = 0;
      end
      K_STATUS: begin
        logic [31:0] ones;
        ones = strobe_merge(32'h0, data, strb);
        if (ones[S_OVERRUN])
          ref_overrun = 0;
        if (ones[S_PHASE_ERROR])
          ref_phase_error = 0;
        ref_parity &= ~ones[23:16];
      end
      K_WO: begin
        if (strb == 4'hF && a == A_DIRECT_WR && !data[31]) begin
          if (data[25:20] < TAPS) begin
            coef[!ref_active][data[27:26]][data[25:20]] = int'($signed(data[19:0]));
            coef_known[!ref_active][data[27:26]][data[25:20]] = 1;
            coef_bad[!ref_active][data[27:26]][data[25:20]] = data[30];
          end
        end
        if (strb == 4'hF && a == A_SHAPE_CMD) begin
          shape_addr = regs[A_SHAPE_ADDR >> 2][7:0];
          if (data[0]) begin
            shape_mem[shape_addr] = {regs[A_SHAPE_WDATA1 >> 2], regs[A_SHAPE_WDATA0 >> 2]};
            shape_known[shape_addr] = 1;
          end else if (data[1]) begin
            ref_shape_rdata0 = shape_known[shape_addr] ? shape_mem[shape_addr][31:0] : 'x;
            ref_shape_rdata1 = shape_known[shape_addr] ? shape_mem[shape_addr][63:32] : 'x;
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    axi_call(1, 0, addr, data, strb, 0);
    if (!srv_ok)
      fail($sformatf("write of %h to 0x%03h did not complete", data, addr));
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    axi_call(0, 1, 0, 0, 0, addr);
    data = srv_rdata;
    if (!srv_ok)
      fail($sformatf("read of 0x%03h did not complete", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic poll_reg(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                          input int max_cycles, input string what);
    logic [31:0] data;
    longint start;
    start = edge_count;
    forever begin
      rd(addr, data);
      if ((data & mask) === (value & mask))
        return;
      if (edge_count - start > max_cycles) begin
        fail($sformatf("%s: 0x%03h still reads %h after %0d cycles, waiting for %h under mask %h",
                       what, addr, data, max_cycles, value, mask));
        return;
      end
    end
  endtask

  // expected STATUS from the reference, with the bits that it predicts
  function automatic logic [31:0] status_expected();
    logic [31:0] value;
    value = 0;
    value[S_ACTIVE] = ref_active;
    value[S_COEF_VALID] = ref_coef_valid;
    value[S_OVERRUN] = ref_overrun;
    value[S_PHASE_ERROR] = ref_phase_error;
    value[23:16] = ref_parity;
    return value;
  endfunction

  localparam logic [31:0] STATUS_BANK_MASK = 32'h0000_0005;

  task automatic check_bank(input string what);
    expect_reg(A_STATUS, status_expected(), STATUS_BANK_MASK, what);
  endtask

  bit first_done_axi = 1;
  bit first_done_report = 1;

  // RESETS
  // Each reset is asserted for exactly its length in core cycles, from an
  // eighth of a cycle after the falling edge. With accesses set, each
  // domain that the resets reach gets an access in the first cycle after
  // its reset ends. Returns at the falling edge in the cycle of the last
  // release.
  task automatic pulse_resets(input bit [2:0] which, input int core_len, input int div2_len,
                              input int div4_len, input bit accesses = 0,
                              input bit slot_in_reset = 0);
    int longest;
    req_assert = which;
    longest = 0;
    if (which[0] && core_len > longest)
      longest = core_len;
    if (which[1] && div2_len > longest)
      longest = div2_len;
    if (which[2] && div4_len > longest)
      longest = div4_len;
    @(negedge clk_core);
    first_done_axi = !(accesses && (which[0] || which[1]));
    first_done_report = !(accesses && (which[0] || which[2]));
    if (!first_done_axi)
      fork
        first_cycle_axi();
      join_none
    if (!first_done_report)
      fork
        first_cycle_report();
      join_none
    if (accesses && which[0])
      fork
        first_cycle_slot(slot_in_reset);
      join_none
    for (int n = 2; n <= longest; n++) begin
      @(negedge clk_core);
      if (which[0] && n == core_len)
        req_release[0] = 1;
      if (which[1] && n == div2_len)
        req_release[1] = 1;
      if (which[2] && n == div4_len)
        req_release[2] = 1;
    end
  endtask

  // minimum lengths in core cycles
  localparam int CORE_MIN = 16;
  localparam int DIV2_MIN = 8;
  localparam int DIV4_MIN = 16;

  task automatic wait_resets_done();
    while (edge_count <= core_to || edge_count <= div2_to || edge_count <= div4_to)
      @(negedge clk_core);
  endtask

  task automatic wait_clear_done(input string what);
    wait_resets_done();
    cycles(4);
    poll_reg(A_STATUS, 32'h1 << S_CLEARING, 0, 2000, what);
  endtask

  task automatic slot(input logic dl, input bit swap);
    req_swap = swap;
    req_slot_dl = dl;
    req_slot = 1;
    @(negedge clk_core);
  endtask

  task automatic set_dl(input logic dl);
    req_dl_value = dl;
    req_dl = 1;
    @(negedge clk_core);
  endtask

  // slot boundary with the swap that STATUS and CTRL predict
  task automatic slot_boundary(input logic dl);
    logic [31:0] status;
    rd(A_STATUS, status);
    slot(dl, ctrl_now()[1] && status[S_COMPLETE] && !status[S_RUNNING]);
  endtask

  // A gap of one leaves one idle clk_div4 cycle before the next report.
  task automatic report(input logic [23:0] power, input logic [8:0] prb, input bit probe = 0,
                        input int gap = 1);
    req_power = power;
    req_prb = prb;
    req_probe = probe;
    req_report = 1;
    while (req_report || report_left > 0)
      @(negedge clk_core);
    cycles(4 * gap);
  endtask

  task automatic pulse_div_sync(input int at_phase);
    to_phase(at_phase);
    req_div_sync = 1;
    @(negedge clk_core);
  endtask

  task automatic drain_outputs();
    traffic_on = 0;
    cycles(60);
  endtask

  // START-UP
  // Pulses div_sync during reset, releases every reset, waits for the
  // averager's clear and aligns to a cycle of phase 0.
  task automatic startup();
    req_assert = 3'b111;
    @(negedge clk_core);
    cycles(4 + int'(seed % 4));
    monitor_on = 1;
    req_div_sync = 1;
    @(negedge clk_core);
    cycles(CORE_MIN + 4);
    req_release = 3'b111;
    @(negedge clk_core);
    x_check_on = 1;
    axi.check_on = 1;
    wait_clear_done("start-up");
    to_phase(0);
  endtask

  // COEFFICIENTS
  // Writes every tap of the given settings into the shadow bank, commits,
  // and waits for the bank to read complete.
  task automatic load_shadow(input bit [3:0] settings, input int magnitude);
    for (int n = 0; n < 4; n++) begin
      if (!settings[n])
        continue;
      for (int t = 0; t < TAPS; t++) begin
        int value;
        value = random_range(-magnitude, magnitude);
        wr(A_DIRECT_WR, {4'b0000, 2'(n), 6'(t), 20'(value)});
      end
    end
    wr(A_DIRECT_WR, 32'h8000_0000);
    poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400, "shadow complete after commit");
  endtask

  task automatic load_shapes();
    for (int a = 0; a < 256; a++) begin
      wr(A_SHAPE_ADDR, a);
      wr(A_SHAPE_WDATA0, random32());
      wr(A_SHAPE_WDATA1, random32());
      wr(A_SHAPE_CMD, 32'h1);
    end
  endtask

  task automatic load_weights();
    for (int r = 0; r < 4; r++)
      for (int j = 0; j < 8; j++)
        wr(A_WEIGHT + 12'(32 * r + 4 * j), random_range(-2048, 2047) & 32'hFFF);
  endtask

  // bank with known coefficients in both banks of the given settings, filter on it
  task automatic bring_up(input bit [3:0] settings, input int magnitude);
    load_shadow(settings, magnitude);
    slot_boundary(0);
    cycles(20);
    check_bank("bank swap at bring-up");
    load_shadow(settings, magnitude);
  endtask

  // wait for a regeneration that the reference started to finish
  longint regen_seen_cycles = 0;

  bit regen_seen_running = 0;

  task automatic wait_regeneration(input string what);
    logic [31:0] status;
    longint start;
    if (!regen_seen_running)
      wait_running(what);
    regen_seen_running = 0;
    start = ref_trigger_edge;
    do begin
      rd(A_STATUS, status);
      if (edge_count - start > 2 * (MAX_REGEN_DIV2 + 200)) begin
        fail($sformatf("%s: regeneration still running after %0d core cycles", what,
                       edge_count - start));
        return;
      end
    end while (status[S_RUNNING] || !status[S_COMPLETE]);
    regen_seen_cycles = (srv_r_edge - start) / 2;
    $display("%s: regeneration done within %0d clk_div2 cycles of its report", what,
             regen_seen_cycles);
    if (regen_seen_cycles > MAX_REGEN_DIV2)
      fail($sformatf("%s: regeneration took %0d clk_div2 cycles", what, regen_seen_cycles));
  endtask

  function automatic logic [31:0] count16(input int count);
    return (count > 65535) ? 32'hFFFF : 32'(count);
  endfunction

  task automatic check_counters(input string what);
    expect_reg(A_DROP_COUNT, count16(ref_drop_count), 32'hFFFF_FFFF, {what, ": DROP_COUNT"});
    expect_reg(A_SKIP_COUNT, count16(ref_skip_count), 32'hFFFF_FFFF, {what, ": SKIP_COUNT"});
    expect_reg(A_REGEN_COUNT, count16(ref_regen_count), 32'hFFFF_FFFF, {what, ": REGEN_COUNT"});
  endtask

  task automatic check_regeneration_result(input string what);
    expect_reg(A_PEAK_LOWER, ref_snap[0], 32'hFFFF_FFFF, {what, ": PEAK_LOWER"});
    expect_reg(A_PEAK_UPPER, ref_snap[1], 32'hFFFF_FFFF, {what, ": PEAK_UPPER"});
    expect_reg(A_STATUS, {26'h0, ref_level, 4'h0}, 32'h30, {what, ": STATUS.level"});
  endtask

  // ---------------------------------------------------------------------
  // CASE PLAYER
  // ---------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    byte         op;
    logic [11:0] addr;
    logic [31:0] a;
    logic [31:0] b;
  } axi_event_t;

  axi_event_t axi_events[$];
  expect_t    case_expect[$];
  real        case_figures[string];
  longint     case_axi_next = NEVER;
  bit         case_axi_busy = 0;
  int         case_regens = 0;
  longint     case_worst_regen = 0;
  bit         regen_watch_on = 0;

  function automatic bit read_case(input string name);
    int fd;
    int fields;
    string line;
    string op;
    longint cycle;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    string path;
    expect_t entry;
    event_t ev;
    axi_event_t axi_ev;

    events.delete();
    axi_events.delete();
    case_expect.delete();
    event_next = 0;

    path = {case_dir, "/", name, "/events.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      a = 0;
      b = 0;
      c = 0;
      if ($sscanf(line, "%d %s", cycle, op) != 2)
        continue;
      case (op)
        "S", "T", "D": fields = $sscanf(line, "%d %s %h", cycle, op, a);
        "L", "W": fields = $sscanf(line, "%d %s %h %h", cycle, op, a, b);
        "R", "P": fields = $sscanf(line, "%d %s %h %h %h", cycle, op, a, b, c);
        default: fields = 2;
      endcase
      if (fields < 2) begin
        $display("ERROR: can't read the line %s", line);
        return 0;
      end
      ev.cycle = cycle;
      ev.op = op.getc(0);
      ev.a = a;
      ev.b = b;
      ev.c = c;
      if (ev.op == "W" || ev.op == "R" || ev.op == "P") begin
        axi_ev.cycle = cycle;
        axi_ev.op = ev.op;
        axi_ev.addr = a[11:0];
        axi_ev.a = b;
        axi_ev.b = c;
        axi_events.push_back(axi_ev);
      end else begin
        events.push_back(ev);
      end
    end
    $fclose(fd);

    // totals that the generator counted, where it wrote them
    case_figures.delete();
    path = {case_dir, "/", name, "/figures.txt"};
    fd = $fopen(path, "r");
    if (fd != 0) begin
      string key;
      real value;
      while ($fgets(line, fd) > 0) begin
        if (line.len() < 2 || line.getc(0) == "#")
          continue;
        if ($sscanf(line, "%s %f", key, value) == 2)
          case_figures[key] = value;
      end
      $fclose(fd);
    end

    path = {case_dir, "/", name, "/expect.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      return 0;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      if ($sscanf(line, "%h %d", a, cycle) != 2)
        continue;
      entry.data = a;
      entry.x2m_edge = cycle + 1;
      entry.check = 1;
      entry.cand = 0;
      entry.cand_on = 0;
      case_expect.push_back(entry);
    end
    $fclose(fd);
    return 1;
  endfunction

  // input rate over the samples that the block accepts
  task automatic case_note_sample(input longint capture, input bit slot, input bit sample);
    if (slot)
      case_seen_slot = 1;
    if (!sample || !case_seen_slot)
      return;
    if (capture - case_last_accept < 8)
      return;
    case_last_accept = capture;
    if (case_first_sample < 0)
      case_first_sample = capture;
    case_last_sample = capture;
    case_sample_count++;
  endtask

  // latest report that can end a symbol, for the regeneration figure
  task automatic case_note_report(input longint capture, input logic [8:0] prb);
    if (capture == case_prev_report + 4)
      return;
    case_prev_report = capture;
    if (prb == case_last_prb)
      case_last_l_edge = capture;
  endtask

  task automatic case_axi_player();
    logic [31:0] data;
    longint start;
    foreach (axi_events[i]) begin
      axi_event_t ev;
      ev = axi_events[i];
      case_axi_next = ev.cycle;
      if (edge_count - base_edge < ev.cycle)
        cycles(int'(ev.cycle - (edge_count - base_edge)));
      case_axi_busy = 1;
      case (ev.op)
        "W": begin
          axi_call(1, 0, ev.addr, ev.a, 4'hF, 0);
          if (!srv_ok)
            fail($sformatf("case: write of %h to 0x%03h did not complete", ev.a, ev.addr));
          if ({ev.addr[11:2], 2'b00} == A_LAST_PRB)
            case_last_prb = ev.a[8:0];
        end
        "R": begin
          axi_call(0, 1, 0, 0, 0, ev.addr);
          data = srv_rdata;
          if ((data & ev.b) !== (ev.a & ev.b))
            fail($sformatf("case: read at cycle %0d of 0x%03h gave %h, expected %h under mask %h",
                           ev.cycle, ev.addr, data, ev.a, ev.b));
        end
        "P": begin
          start = edge_count;
          forever begin
            axi_call(0, 1, 0, 0, 0, ev.addr);
            data = srv_rdata;
            if ((data & ev.a) === (ev.b & ev.a))
              break;
            if (edge_count - start > 100000) begin
              fail($sformatf("case: poll at cycle %0d of 0x%03h timed out at %h", ev.cycle,
                             ev.addr, data));
              break;
            end
          end
        end
        default: ;
      endcase
      case_axi_busy = 0;
    end
    case_axi_next = NEVER;
  endtask

  // Polls STATUS between the case's own transfers. A regeneration is timed
  // from the edge that captured the last report with the last PRB index
  // before it was seen running, to the read that shows it complete.
  task automatic regen_watch();
    logic [31:0] status;
    bit running;
    longint start;
    bit prev_bank;
    running = 0;
    prev_bank = 0;
    while (regen_watch_on) begin
      if (case_axi_busy || edge_count - base_edge + 16 >= case_axi_next) begin
        @(negedge clk_core);
        continue;
      end
      axi_call(0, 1, 0, 0, 0, A_STATUS);
      status = srv_rdata;
      if (!srv_ok) begin
        fail("regeneration watch: STATUS read did not complete");
        continue;
      end
      if (!running && status[S_RUNNING] === 1) begin
        running = 1;
        start = case_last_l_edge;
        if (start < 0)
          fail("regeneration running with no report of the last PRB before it");
      end else if (running && status[S_RUNNING] === 0) begin
        longint div2_cycles;
        running = 0;
        div2_cycles = (srv_r_edge - start) / 2;
        if (status[S_COMPLETE] !== 1 && status[S_ACTIVE] === prev_bank)
          fail("regeneration stopped without completing the shadow bank");
        case_regens++;
        if (div2_cycles > case_worst_regen)
          case_worst_regen = div2_cycles;
        $display("regeneration %0d: complete within %0d clk_div2 cycles of the report at case cycle %0d",
                 case_regens, div2_cycles, start - base_edge - 1);
        if (div2_cycles > MAX_REGEN_DIV2)
          fail($sformatf("regeneration took %0d clk_div2 cycles", div2_cycles));
      end
      prev_bank = status[S_ACTIVE];
      cycles(2);
    end
  endtask

  task automatic compare_figure(input string name, input string key, input real measured);
    if (case_figures.exists(key) && case_figures[key] != measured)
      fail($sformatf("case %s: %s is %0d, the case says %0d", name, key, longint'(measured),
                     longint'(case_figures[key])));
  endtask

  task automatic play_case(input string name, input bit figures);
    real per_sample;
    if (!read_case(name)) begin
      fail($sformatf("case %s can't be read", name));
      return;
    end
    $display("case %s: %0d events, %0d AXI events, %0d outputs expected", name, events.size(),
             axi_events.size(), case_expect.size());
    ref_outputs = 0;
    case_first_sample = -1;
    case_last_sample = -1;
    case_sample_count = 0;
    case_last_accept = -1000;
    case_seen_slot = 0;
    case_end_cycle = -1;
    case_last_prb = 272;
    case_last_l_edge = -1;
    case_prev_report = -1000;
    case_regens = 0;
    case_worst_regen = 0;
    worst_latency = 0;
    latency_sum = 0;
    outputs_seen = 0;
    to_phase(0);
    base_edge = edge_count;
    expq.delete();
    foreach (case_expect[i]) begin
      expect_t entry;
      entry = case_expect[i];
      entry.x2m_edge += base_edge;
      expq.push_back(entry);
    end
    case_active = 1;
    regen_watch_on = !$test$plusargs("no_watch");
    fork
      case_axi_player();
      regen_watch();
    join_none
    while (case_end_cycle < 0 && !(event_next >= events.size() && events.size() > 0))
      @(negedge clk_core);
    while (case_axi_busy || axi_player_pending())
      @(negedge clk_core);
    regen_watch_on = 0;
    cycles(200);
    case_active = 0;
    if (expq.size() > 0)
      fail($sformatf("case %s: %0d expected outputs never came", name, expq.size()));
    $display("case %s: %0d outputs, worst latency %0d, mean %.2f core cycles", name, outputs_seen,
             worst_latency, outputs_seen > 0 ? real'(latency_sum) / outputs_seen : 0.0);
    per_sample = case_sample_count > 1 ?
                 real'(case_last_sample - case_first_sample) / (case_sample_count - 1) : 0.0;
    $display("case %s: %0d samples accepted, %.3f core cycles a sample, %0d regenerations",
             name, case_sample_count, per_sample, case_regens);
    compare_figure(name, "outputs", real'(outputs_seen));
    compare_figure(name, "accepted_samples", real'(case_sample_count));
    compare_figure(name, "regenerations", real'(case_regens));
    if (case_figures.exists("cycles_per_sample") &&
        (per_sample - case_figures["cycles_per_sample"] > 0.0005 ||
         case_figures["cycles_per_sample"] - per_sample > 0.0005))
      fail($sformatf("case %s: %.3f core cycles a sample, the case says %.3f", name, per_sample,
                     case_figures["cycles_per_sample"]));
    if (figures) begin
      $display("FIGURE cycles_per_sample %.3f", per_sample);
      $display("FIGURE latency_cycles %0d", worst_latency);
      $display("FIGURE regen_cycles %0d", case_worst_regen);
    end
  endtask

  function automatic bit axi_player_pending();
    return axi_events.size() > 0 && edge_count - base_edge <= axi_events[axi_events.size() - 1].cycle;
  endfunction

  // ---------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------

  // THRESHOLDS AND WEIGHTS
  task automatic load_levels();
    wr(A_THRESH0, 32'h0008_0000);
    wr(A_THRESH0 + 4, 32'h0040_0000);
    wr(A_THRESH0 + 8, 32'h0200_0000);
    load_weights();
  endtask

  // reports of one symbol: a few near each edge, then the last PRB
  task automatic symbol_reports(input int power_scale);
    int lo;
    int hi;
    lo = regs[A_SUBBAND >> 2][8:0];
    hi = regs[A_SUBBAND >> 2][24:16];
    for (int d = 0; d < 3; d++) begin
      if (lo - 1 - d >= 0)
        report(24'(random_range(0, power_scale)), 9'(lo - 1 - d));
      if (hi + 1 + d < 512)
        report(24'(random_range(0, power_scale)), 9'(hi + 1 + d));
    end
    report(24'(random_range(0, power_scale)), regs[A_LAST_PRB >> 2][8:0]);
  endtask

  task automatic wait_running(input string what);
    logic [31:0] status;
    longint start;
    start = edge_count;
    do begin
      rd(A_STATUS, status);
      if (edge_count - start > 400) begin
        fail($sformatf("%s: regeneration not seen running", what));
        return;
      end
    end while (status[S_RUNNING] !== 1);
    regen_seen_running = 1;
  endtask

  // Finishes a regeneration that the reference started, and checks what
  // the registers show of it.
  task automatic finish_regeneration(input string what);
    logic [31:0] cycles_reg;
    wait_regeneration(what);
    ref_regen_count++;
    ref_regen_busy = 0;
    check_regeneration_result(what);
    rd(A_REGEN_CYCLES, cycles_reg);
    if (cycles_reg[15:0] < 32 * GROUPS || cycles_reg[15:0] > regen_seen_cycles)
      fail($sformatf("%s: REGEN_CYCLES %0d, expected %0d to %0d", what, cycles_reg[15:0],
                     32 * GROUPS, regen_seen_cycles));
  endtask

  // Marks the shadow bank unknown when a regeneration may have written part of it.
  task automatic forget_shadow();
    for (int n = 0; n < 4; n++)
      for (int t = 0; t < 64; t++)
        coef_known[!ref_active][n][t] = 0;
  endtask

  task automatic forget_banks();
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 64; t++)
          coef_known[b][n][t] = 0;
  endtask

  task automatic test_smoke();
    startup();
    ref_outputs = 1;
    expect_reg(A_ID, 32'h4D47_0100, 32'hFFFF_FFFF, "ID");
    expect_reg(A_BUILD, reg_reset(A_BUILD), 32'hFFFF_FFFF, "BUILD");
    expect_reg(A_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL");
    traffic_on = 1;
    slot_boundary(1);
    cycles(300);
    report(24'h00_1000, 9'd90);
    report(24'h00_2000, 9'd272);
    cycles(300);
    drain_outputs();
    if (outputs_seen < 20)
      fail($sformatf("only %0d outputs", outputs_seen));
    if (outputs_zero != outputs_seen)
      fail("outputs before the first bank swap must be zero");
    check_counters("smoke");
  endtask

  // REGISTERS
  task automatic check_all_registers(input string what, input bit with_status);
    logic [31:0] data;
    logic [31:0] expected;
    for (int a = 0; a < 12'h120; a += 4) begin
      kind_t kind;
      kind = reg_kind(12'(a));
      if (kind == K_WO || (kind == K_STATUS && !with_status))
        continue;
      case (kind)
        K_RW: expected = regs[a >> 2];
        K_RO: expected = reg_reset(12'(a));
        K_COUNT: expected = count16((a == A_DROP_COUNT) ? ref_drop_count :
                                    (a == A_SKIP_COUNT) ? ref_skip_count : ref_regen_count);
        K_STATUS: expected = status_expected();
        K_LIVE: expected = (a == A_SHAPE_RDATA0) ? ref_shape_rdata0 :
                           (a == A_SHAPE_RDATA1) ? ref_shape_rdata1 :
                           (a == A_PEAK_LOWER) ? ref_snap[0] :
                           (a == A_PEAK_UPPER) ? ref_snap[1] : 32'h0;
        default: expected = 0;
      endcase
      rd(12'(a), data);
      if (data !== expected)
        fail($sformatf("%s: 0x%03h reads %h, expected %h", what, a, data, expected));
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old;
    logic [3:0] strobes[8] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA, 4'h3, 4'hC};
    logic [11:0] rw_list[$];
    bit [63:0] bad_taps;

    scan_clk_on = 1;
    startup();
    ref_outputs = 1;

    // reset value of every register, zero from every unmapped address
    for (int a = 0; a < 4096; a += 4) begin
      kind_t kind;
      kind = reg_kind(12'(a));
      if (kind == K_WO)
        continue;
      rd(12'(a), data);
      if (data !== reg_reset(12'(a)))
        fail($sformatf("after reset 0x%03h reads %h, expected %h", a, data, reg_reset(12'(a))));
    end

    // the low two address bits are ignored
    for (int low = 1; low < 4; low++) begin
      expect_reg(A_CTRL + 12'(low), 32'h3, 32'hFFFF_FFFF, "CTRL at an unaligned address");
      expect_reg(A_LAST_PRB + 12'(low), 32'd272, 32'hFFFF_FFFF, "LAST_PRB at an unaligned address");
    end
    wr(A_SETTING + 12'h3, 32'h2);
    expect_reg(A_SETTING, 32'h2, 32'hFFFF_FFFF, "SETTING written at an unaligned address");

    // stored bits and byte strobes of every read-write register
    for (int a = 0; a < 12'h100; a += 4)
      if (reg_kind(12'(a)) == K_RW)
        rw_list.push_back(12'(a));
    foreach (rw_list[i]) begin
      logic [11:0] a;
      a = rw_list[i];
      wr(a, 32'hFFFF_FFFF);
      expect_reg(a, reg_mask(a), 32'hFFFF_FFFF, "all ones written");
      wr(a, 32'h0);
      expect_reg(a, 32'h0, 32'hFFFF_FFFF, "zero written");
      foreach (strobes[s]) begin
        wr(a, random32(), strobes[s]);
        expect_reg(a, regs[a >> 2], 32'hFFFF_FFFF, $sformatf("write with strobes %b", strobes[s]));
      end
    end

    // writes to unmapped addresses and read-only registers are ignored
    for (int a = 0; a < 12'h200; a += 4)
      if (reg_kind(12'(a)) == K_NONE)
        wr(12'(a), 32'hFFFF_FFFF);
    wr(12'h200, 32'hFFFF_FFFF);
    wr(12'h7FC, 32'hFFFF_FFFF);
    wr(12'hFFC, 32'hFFFF_FFFF);
    wr(A_ID, 32'h0);
    wr(A_BUILD, 32'hFFFF_FFFF);
    wr(A_SHAPE_RDATA0, 32'hFFFF_FFFF);
    wr(A_SHAPE_RDATA1, 32'hFFFF_FFFF);
    wr(A_REGEN_CYCLES, 32'hFFFF_FFFF);
    wr(A_PEAK_LOWER, 32'hFFFF_FFFF);
    wr(A_PEAK_UPPER, 32'hFFFF_FFFF);
    wr(A_STATUS, 32'h0000_00FF);
    check_all_registers("after writes to unmapped and read-only addresses", 1);
    for (int a = 0; a < 12'h200; a += 4)
      if (reg_kind(12'(a)) == K_NONE)
        expect_reg(12'(a), 32'h0, 32'hFFFF_FFFF, "unmapped address after a write");

    // read and write offered in one cycle: the write is served first
    value = random32();
    axi_call(1, 1, A_THRESH0 + 4, value, 4'hF, A_THRESH0 + 4);
    if (!srv_ok || srv_rdata !== value)
      fail($sformatf("read beside a write of the same register returned %h, expected %h",
                     srv_rdata, value));
    if (srv_w_accept >= srv_r_accept)
      fail("read accepted before the write offered in the same cycle");
    old = regs[(A_THRESH0 + 4) >> 2];
    value = random32();
    axi_call(1, 1, A_THRESH0 + 8, value, 4'hF, A_THRESH0 + 4);
    if (!srv_ok || srv_rdata !== old)
      fail("read beside a write of another register returned the wrong value");

    // responses held back: nothing else is accepted until they are taken
    value = random32();
    axi_call(1, 1, A_SHAPE_WDATA0, value, 4'hF, A_SHAPE_WDATA0, 6);
    if (!srv_ok || srv_rdata !== value)
      fail("read after a held write response returned the wrong value");
    if (srv_r_accept <= srv_b_edge)
      fail("read accepted before the held write response was taken");
    old = regs[A_SHAPE_WDATA1 >> 2];
    value = random32();
    axi_call(1, 1, A_SHAPE_WDATA1, value, 4'hF, A_SHAPE_WDATA1, 6, 2);
    if (!srv_ok)
      fail("write and read with held responses did not complete");
    if (srv_w_accept < srv_r_accept) begin
      if (srv_rdata !== value)
        fail("read served after a write returned the old value");
    end else begin
      if (srv_rdata !== old)
        fail("read served before a write returned the new value");
      if (srv_w_accept <= srv_r_edge)
        fail("write accepted before the held read response was taken");
    end

    // defaults back
    for (int i = 0; i < rw_list.size(); i++)
      wr(rw_list[i], reg_reset(rw_list[i]));

    // overrun: a sample 5 cycles after an accepted one is dropped
    slot_boundary(0);
    req_sample_data = random32();
    req_sample = 1;
    cycles(5);
    req_sample_data = random32();
    req_sample = 1;
    cycles(60);
    expect_reg(A_STATUS, 32'h1 << S_OVERRUN, 32'h1 << S_OVERRUN, "overrun after close samples");
    wr(A_STATUS, 32'h0);
    expect_reg(A_STATUS, 32'h1 << S_OVERRUN, 32'h1 << S_OVERRUN, "overrun after writing zero");
    wr(A_STATUS, 32'h1 << S_OVERRUN);
    expect_reg(A_STATUS, 32'h0, 32'h1 << S_OVERRUN, "overrun cleared");

    // phase error: an agreeing div_sync changes nothing, a disagreeing one is flagged
    pulse_div_sync(2);
    cycles(10);
    expect_reg(A_STATUS, 32'h0, 32'h1 << S_PHASE_ERROR, "agreeing div_sync");
    pulse_div_sync(1);
    cycles(10);
    expect_reg(A_STATUS, 32'h1 << S_PHASE_ERROR, 32'h1 << S_PHASE_ERROR, "disagreeing div_sync");
    phase_probe("after a disagreeing div_sync");
    wr(A_STATUS, 32'h1 << S_PHASE_ERROR);
    expect_reg(A_STATUS, 32'h0, 32'h1 << S_PHASE_ERROR, "phase error cleared");

    // parity: one coefficient of every slice written with inverted parity
    bad_taps = 0;
    for (int s = 0; s < SLICES; s++)
      bad_taps[8 * s + random_range(0, 7)] = 1;
    load_shadow_with(4'b0001, 1 << 15, bad_taps);
    slot_boundary(0);
    cycles(20);
    check_bank("swap to the bank with parity faults");
    wr(A_STATUS, 32'h00FF_0000);
    expect_reg(A_STATUS, 32'h0, 32'h00FF_0000, "parity bits cleared before traffic");
    traffic_on = 1;
    cycles(300);
    drain_outputs();
    if (ref_parity != 8'((1 << SLICES) - 1))
      fail("bench: traffic did not read the bad coefficient of every slice");
    expect_reg(A_STATUS, status_expected(), 32'h00FF_0000, "parity error of every slice");

    // Each bit is cleared alone with the filter idle, so that no coefficient
    // read sets it again and the slice has nothing else to do during the clear.
    for (int s = 0; s < SLICES; s++) begin
      wr(A_STATUS, 32'h1 << (16 + s));
      expect_reg(A_STATUS, status_expected(), 32'h00FF_0000,
                 $sformatf("parity error of slice %0d cleared alone", s));
    end
    expect_reg(A_STATUS, 32'h0, 32'h00FF_0000, "parity errors cleared");

    // counters clear on any write
    report(24'h1, 9'd120, 0, 0);
    report(24'h2, 9'd121, 0, 0);
    report(24'h3, 9'd122);
    check_counters("reports in adjacent cycles");
    wr(A_DROP_COUNT, 32'h1234);
    wr(A_SKIP_COUNT, 32'h0);
    check_counters("counters written");
    slot_boundary(1);
    slot_boundary(0);
    check_counters("skipped swaps");

    // shape memory window
    wr(A_SHAPE_ADDR, 17);
    wr(A_SHAPE_WDATA0, random32());
    wr(A_SHAPE_WDATA1, random32());
    wr(A_SHAPE_CMD, 32'h1);
    wr(A_SHAPE_CMD, 32'h2);
    check_all_registers("shape word read back", 0);
    wr(A_SHAPE_ADDR, 18);
    wr(A_SHAPE_WDATA0, random32());
    wr(A_SHAPE_WDATA1, random32());
    wr(A_SHAPE_CMD, 32'h3);
    check_all_registers("shape command with both bits", 0);
    wr(A_SHAPE_CMD, 32'h2);
    check_all_registers("shape word written by a command with both bits", 0);
    wr(A_SHAPE_WDATA0, random32());
    wr(A_SHAPE_CMD, 32'h1, 4'h1);
    wr(A_SHAPE_CMD, 32'h2);
    check_all_registers("shape command with some strobes", 0);

    // DIRECT_WR with some strobes is ignored
    load_shadow(4'b0001, 1 << 15);
    wr(A_DIRECT_WR, 32'h0000_0005, 4'h7);
    cycles(20);
    expect_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, "DIRECT_WR with some strobes");
    wr(A_DIRECT_WR, {12'h000, 20'h00005});
    cycles(20);
    expect_reg(A_STATUS, 32'h0, 32'h1 << S_COMPLETE, "DIRECT_WR data write clears complete");
    wr(A_DIRECT_WR, 32'h8000_0000);
    poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400, "commit");
    if (TAPS < 64) begin
      wr(A_DIRECT_WR, {4'b0000, 2'd0, 6'(TAPS), 20'h12345});
      wr(A_DIRECT_WR, 32'h8000_0000);
      poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400, "commit after a tap past T");
    end

    // the new bank in use, with outputs checked
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the register tests");
    traffic_on = 1;
    cycles(400);
    drain_outputs();
    check_counters("end of register test");
  endtask

  // Two reports presented only in the last core cycle of adjacent clk_div4
  // cycles. Only a divider in phase with the bench captures them, and then
  // the second is dropped and counted.
  task automatic phase_probe(input string what);
    int drops_before;
    drops_before = ref_drop_count;
    report(24'h10, regs[A_SUBBAND >> 2][8:0] + 9'd1, 1, 0);
    report(24'h10, regs[A_SUBBAND >> 2][8:0] + 9'd2, 1);
    if (ref_drop_count != drops_before + 1)
      fail("bench: phase probe not counted");
    expect_reg(A_DROP_COUNT, ref_drop_count, 32'hFFFF, {what, ": clk_div4 phase probe"});
  endtask

  task automatic load_shadow_with(input bit [3:0] settings, input int magnitude, input bit [63:0] bad_taps);
    for (int n = 0; n < 4; n++) begin
      if (!settings[n])
        continue;
      for (int t = 0; t < TAPS; t++) begin
        int value;
        value = random_range(-magnitude, magnitude);
        wr(A_DIRECT_WR, {1'b0, bad_taps[t], 2'b00, 2'(n), 6'(t), 20'(value)});
      end
    end
    wr(A_DIRECT_WR, 32'h8000_0000);
    poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400, "shadow complete after commit");
  endtask

  // REGENERATION AND ITS CONCURRENT REQUESTS
  task automatic test_regen();
    string kinds;
    logic [31:0] status;
    logic [7:0] probe_addr;

    startup();
    ref_outputs = 1;
    load_shapes();
    load_levels();
    wr(A_AVG_CFG, 32'h0000_0801);
    traffic_on = 1;

    // a DDDSU frame and the next slot: each of D, D, D and S regenerates once
    kinds = "DDDSUD";
    for (int s = 0; s < kinds.len(); s++) begin
      bit dl;
      dl = kinds.getc(s) != "U";
      if (s == 2) begin
        wr(A_SETTING, 2);
        wr(A_OUT_SHIFT, 18);
      end
      if (s == 3)
        traffic_gap_min = 8;
      if (s == 4) begin
        traffic_gap_min = 9;
        wr(A_SETTING, 1);
        wr(A_OUT_SHIFT, 20);
      end
      slot_boundary(dl);
      cycles(20);
      check_bank($sformatf("slot %0d of the frame", s));
      cycles(40);
      if (!dl) begin
        cycles(400);
        continue;
      end
      symbol_reports(1 << 16 << s);
      if (last_report_triggered) begin
        string what;
        what = $sformatf("slot %0d (%s)", s, kinds.substr(s, s));
        wait_running(what);
        case (s)
          1: begin
            // DIRECT_WR waits for the regeneration and lands after its writes
            wr(A_DIRECT_WR, {4'b0000, 2'd1, 6'd5, 20'h0_1234});
            rd(A_STATUS, status);
            if (status[S_RUNNING] !== 0 || status[S_COMPLETE] !== 0)
              fail($sformatf("%s: after DIRECT_WR STATUS is %h", what, status));
            wr(A_DIRECT_WR, 32'h8000_0000);
          end
          2: begin
            // weights and thresholds written during a regeneration wait for the next one
            cycles(100);
            for (int j = 0; j < 8; j++)
              wr(A_WEIGHT + 12'(32 * ref_level + 4 * j), random_range(-2048, 2047) & 32'hFFF);
            wr(A_THRESH0, 32'h0000_0100);
            wr(A_THRESH0 + 4, 32'h0000_0200);
          end
          3: begin
            // SHAPE_CMD read waits for the regeneration
            probe_addr = 8'(random_range(0, 255));
            wr(A_SHAPE_ADDR, probe_addr);
            wr(A_SHAPE_CMD, 32'h2);
            rd(A_STATUS, status);
            if (status[S_RUNNING] !== 0)
              fail($sformatf("%s: SHAPE_CMD answered while the regeneration ran", what));
            expect_reg(A_SHAPE_RDATA0, ref_shape_rdata0, 32'hFFFF_FFFF, "shape word after a regeneration");
            expect_reg(A_SHAPE_RDATA1, ref_shape_rdata1, 32'hFFFF_FFFF, "shape word after a regeneration");
          end
          default: ;
        endcase
        finish_regeneration(what);
      end
      if (s == 3) begin
        // downlink ends inside the S slot
        cycles(100);
        set_dl(0);
        cycles(60);
        symbol_reports(1 << 20);
        if (!last_report_triggered)
          fail("bench: S slot did not trigger");
        wait_running("S slot, after its downlink");
        // a shape write during the regeneration lands after it
        wr(A_SHAPE_WDATA0, random32());
        wr(A_SHAPE_WDATA1, random32());
        wr(A_SHAPE_CMD, 32'h1);
        finish_regeneration("S slot, after its downlink");
      end
      cycles(200);
    end
    check_counters("DDDSU frame");
    if (ref_regen_count != 4)
      fail($sformatf("bench: %0d regenerations in the frame", ref_regen_count));

    // all-downlink slots: one regeneration each
    wr(A_REGEN_COUNT, 0);
    for (int s = 0; s < 3; s++) begin
      slot_boundary(1);
      cycles(40);
      symbol_reports(1 << 18);
      if (!last_report_triggered)
        fail("bench: downlink slot did not trigger");
      finish_regeneration($sformatf("downlink slot %0d", s));
    end
    check_counters("downlink slots");

    // a trigger during a regeneration restarts it, and only one completes
    wr(A_REGEN_COUNT, 0);
    slot_boundary(1);
    cycles(40);
    report(24'h00_0100, regs[A_LAST_PRB >> 2][8:0]);
    if (!last_report_triggered)
      fail("bench: first trigger missing");
    wait_running("restart");
    set_dl(0);
    cycles(40);
    symbol_reports(1 << 22);
    if (!last_report_triggered)
      fail("bench: second trigger missing");
    finish_regeneration("restarted regeneration");
    check_counters("restarted regeneration");

    // swap_enable low: a complete bank is not swapped in
    wr(A_CTRL, 32'h1);
    slot_boundary(1);
    cycles(20);
    check_bank("swap disabled");
    wr(A_CTRL, 32'h3);

    // regen_enable low: the pending period waits for the next end of symbol
    wr(A_CTRL, 32'h2);
    slot_boundary(1);
    cycles(40);
    report(24'h00_0400, regs[A_LAST_PRB >> 2][8:0]);
    if (last_report_triggered)
      fail("bench: trigger with regen_enable low");
    cycles(100);
    expect_reg(A_STATUS, 32'h0, 32'h1 << S_RUNNING, "no regeneration with regen_enable low");
    wr(A_CTRL, 32'h3);
    cycles(40);
    report(24'h00_0800, regs[A_LAST_PRB >> 2][8:0]);
    if (!last_report_triggered)
      fail("bench: pending trigger lost");
    finish_regeneration("regeneration enabled again");
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the enabled regeneration");

    // REGEN_COUNT clears on a write
    wr(A_REGEN_COUNT, 32'hFFFF);
    ref_regen_count = 0;
    check_counters("REGEN_COUNT written");
    cycles(300);

    // stream stopped on the first sample of a pair (R16)
    stream_stop(0);
    stream_stop(1);

    // the bank that the second lone pair held takes writes again
    load_shadow(4'b1111, 1 << 15);
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the stopped streams");
    cycles(300);
    drain_outputs();
  endtask

  // STREAM STOPPED ON THE FIRST SAMPLE OF A PAIR
  // The open pair holds the active bank, which becomes the shadow at the
  // next swap. The regenerator can then write it only if the pair was
  // abandoned, by the 48-cycle limit (at_slot = 0) or by the slot_start
  // that swaps (at_slot = 1). A lone sample follows in each case, placed so
  // that it would complete the old pair had that not been abandoned.
  task automatic stream_stop(input bit at_slot);
    string what;
    logic [31:0] status;
    longint first_edge;
    longint seen_at_stop;
    longint owed;
    longint checked;
    int tap;
    logic [7:0] shape_addr;

    what = at_slot ? "stream stopped 4 cycles before the swap" :
                     "stream stopped 110 cycles before the swap";

    // bank 0 active, bank 1 complete
    traffic_on = 1;
    if (ref_active) begin
      load_shadow(4'b1111, 1 << 15);
      slot_boundary(1);
      cycles(20);
      check_bank({what, ": bank 0 made active"});
    end
    load_shadow(4'b1111, 1 << 15);
    rd(A_STATUS, status);
    if (status[S_COMPLETE] !== 1 || status[S_RUNNING] !== 0 || ref_active !== 0)
      fail($sformatf("bench: %s: STATUS %h before the stop", what, status));

    // stop right after the first sample of a pair
    while (!(ref_pair_open && ref_pair_edge == edge_count))
      @(negedge clk_core);
    traffic_on = 0;
    first_edge = ref_pair_edge;
    seen_at_stop = outputs_seen;
    owed = expq.size();

    if (at_slot) begin
      slot_at(first_edge + 4);
      lone_sample(first_edge + 16);
    end else begin
      lone_sample(first_edge + 48);
    end
    if (!ref_pair_open || ref_pair_edge != edge_count)
      fail($sformatf("bench: %s: lone sample not booked as a new pair", what));
    if (!at_slot) begin
      slot_at(first_edge + 110);
    end
    cycles(20);
    check_bank({what, ": swap"});

    // regeneration into the bank that the abandoned pair held
    cycles(40);
    symbol_reports(1 << 20);
    if (!last_report_triggered)
      fail($sformatf("bench: %s: no trigger", what));
    wait_running(what);
    if (!at_slot) begin
      // SHAPE_CMD waits for the regeneration
      shape_addr = 8'(random_range(0, 255));
      wr(A_SHAPE_ADDR, shape_addr);
      wr(A_SHAPE_CMD, 32'h2);
      rd(A_STATUS, status);
      if (status[S_RUNNING] !== 0)
        fail($sformatf("%s: SHAPE_CMD answered while the regeneration ran", what));
      expect_reg(A_SHAPE_RDATA0, ref_shape_rdata0, 32'hFFFF_FFFF, {what, ": shape word"});
      expect_reg(A_SHAPE_RDATA1, ref_shape_rdata1, 32'hFFFF_FFFF, {what, ": shape word"});
    end else begin
      // DIRECT_WR waits for the regeneration and lands after its writes
      tap = random_range(0, TAPS - 1);
      wr(A_DIRECT_WR, {4'b0000, 2'(ref_setting), 6'(tap), 20'(random_range(-(1 << 15), 1 << 15))});
      rd(A_STATUS, status);
      if (status[S_RUNNING] !== 0 || status[S_COMPLETE] !== 0)
        fail($sformatf("%s: after DIRECT_WR STATUS is %h", what, status));
      wr(A_DIRECT_WR, 32'h8000_0000);
    end
    finish_regeneration(what);
    check_counters(what);

    // SHAPE_CMD and DIRECT_WR after it
    shape_addr = 8'(random_range(0, 255));
    wr(A_SHAPE_ADDR, shape_addr);
    wr(A_SHAPE_WDATA0, random32());
    wr(A_SHAPE_WDATA1, random32());
    wr(A_SHAPE_CMD, 32'h1);
    wr(A_SHAPE_CMD, 32'h2);
    expect_reg(A_SHAPE_RDATA0, ref_shape_rdata0, 32'hFFFF_FFFF, {what, ": shape word written after"});
    expect_reg(A_SHAPE_RDATA1, ref_shape_rdata1, 32'hFFFF_FFFF, {what, ": shape word written after"});
    tap = random_range(0, TAPS - 1);
    wr(A_DIRECT_WR, {4'b0000, 2'(ref_setting), 6'(tap), 20'(random_range(-(1 << 15), 1 << 15))});
    wr(A_DIRECT_WR, 32'h8000_0000);
    poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400, {what, ": commit after"});

    // no output from either abandoned pair
    if (outputs_seen - seen_at_stop != owed || expq.size() != 0)
      fail($sformatf("%s: %0d outputs while the stream was stopped, %0d owed", what,
                     outputs_seen - seen_at_stop, owed));

    // stream back on the new coefficients
    slot_boundary(1);
    cycles(20);
    check_bank({what, ": swap to the regenerated bank"});
    checked = outputs_checked;
    traffic_wait = 0;
    traffic_on = 1;
    cycles(400);
    if (outputs_checked - checked < 16)
      fail($sformatf("bench: %s: %0d outputs checked after the stream resumed", what,
                     outputs_checked - checked));
  endtask

  // Called at a falling edge. The sample or slot_start is captured at
  // `at_edge`, and the task returns at the falling edge of that cycle.
  task automatic lone_sample(input longint at_edge);
    cycles(int'(at_edge - 1 - edge_count));
    req_sample_data = random32();
    req_sample = 1;
    @(negedge clk_core);
  endtask

  task automatic slot_at(input longint at_edge);
    cycles(int'(at_edge - 1 - edge_count));
    slot(1, 1);
  endtask

  // RESET HELPERS
  // Accesses in the first cycle after each domain's reset ends, and one in
  // the last cycle before it where that is defined. Called at the falling
  // edge of the release cycle.
  task automatic first_cycle_axi();
    logic [31:0] data;
    while (edge_count < div2_to)
      @(negedge clk_core);
    axi_call(0, 1, 0, 0, 0, A_CTRL);
    data = srv_rdata;
    if (!srv_ok || data !== 32'h3 || srv_offer_edge != div2_to)
      fail($sformatf("AXI read in the first clk_div2 cycle after reset: ok %0d, CTRL %h, offered at edge %0d, reset ended at edge %0d",
                     srv_ok, data, srv_offer_edge, div2_to));
    first_done_axi = 1;
  endtask

  task automatic first_cycle_report();
    while (edge_count < div4_to - 4)
      @(negedge clk_core);
    // the last clk_div4 cycle in reset, then the first one after it
    report(24'h00_0040, 9'd300, 0, 0);
    report(24'h00_0080, 9'd301, 0, 0);
    first_done_report = 1;
  endtask

  task automatic first_cycle_slot(input bit in_reset_only);
    traffic_on = 0;
    while (edge_count < core_to - 1)
      @(negedge clk_core);
    if (in_reset_only) begin
      // captured at the last edge of the core reset, so ignored
      req_slot_dl = 1;
      req_swap = 0;
      req_slot = 1;
      @(negedge clk_core);
      traffic_wait = 0;
      traffic_on = 1;
      return;
    end
    while (edge_count < core_to)
      @(negedge clk_core);
    req_slot_dl = 1;
    req_swap = 0;
    req_slot = 1;
    req_sample_data = random32();
    req_sample = 1;
    @(negedge clk_core);
    traffic_wait = 8;
    traffic_on = 1;
  endtask

  task automatic after_reset_checks(input string what, input bit core, input bit div2, input bit div4);
    wait_resets_done();
    while (!first_done_axi || !first_done_report)
      @(negedge clk_core);
    cycles(8);
    if (div4)
      expect_reg(A_STATUS, 32'h1 << S_CLEARING, 32'h1 << S_CLEARING, {what, ": averager clearing"});
    if (div2 || core)
      check_all_registers({what, ": registers"}, 0);
    wait_clear_done(what);
    check_counters(what);
    if (core || div2)
      expect_reg(A_STATUS, status_expected(), 32'h0000_0305, {what, ": STATUS"});
  endtask

  // CORE RESET
  task automatic test_reset_core();
    startup();
    ref_outputs = 1;
    bring_up(4'b0001, 1 << 15);
    traffic_on = 1;
    slot_boundary(1);
    cycles(300);

    // alone, mid-traffic, at its minimum length, with accesses right after it
    for (int pass = 0; pass < 2; pass++) begin
      string what;
      what = pass == 0 ? "core reset, slot_start in reset" : "core reset, slot_start after it";
      fork
        axi_call(0, 1, 0, 0, 0, A_THRESH0);
      join_none
      cycles(3);
      pulse_resets(3'b001, CORE_MIN, 0, 0, 1, pass == 0);
      after_reset_checks(what, 1, 0, 1);
      phase_probe(what);
      cycles(300);
    end
    load_shadow(4'b0001, 1 << 15);
    slot_boundary(1);
    cycles(20);
    check_bank("swap after core resets");
    cycles(300);

    // div_sync during reset moves the phase, and the block follows it
    for (int shift = 1; shift < 4; shift++) begin
      req_assert = 3'b001;
      @(negedge clk_core);
      cycles(3);
      pulse_div_sync((2 + shift) % 4);
      cycles(CORE_MIN - 5);
      req_release = 3'b001;
      @(negedge clk_core);
      first_done_axi = 1;
      first_done_report = 1;
      after_reset_checks($sformatf("core reset with div_sync moved by %0d", shift), 1, 0, 1);
      phase_probe($sformatf("phase moved by %0d", shift));
      slot_boundary(1);
      cycles(200);
    end

    // after reset a disagreeing div_sync is flagged and leaves the phase
    for (int p = 0; p < 4; p++) begin
      pulse_div_sync(p);
      cycles(20);
      expect_reg(A_STATUS, status_expected(), 32'h1 << S_PHASE_ERROR,
                 $sformatf("div_sync in a cycle of phase %0d", p));
      phase_probe($sformatf("after div_sync in a cycle of phase %0d", p));
      wr(A_STATUS, 32'h1 << S_PHASE_ERROR);
    end

    // stepped over each core cycle of a report and the trigger it carries
    for (int k = 0; k < 16; k++) begin
      slot_boundary(1);
      cycles(40);
      slot_boundary(1);
      cycles(40);
      to_phase(0);
      fork
        report(24'h00_1000, regs[A_LAST_PRB >> 2][8:0]);
      join_none
      cycles(k + 1);
      pulse_resets(3'b001, CORE_MIN, 0, 0);
      forget_banks();
      ref_regen_busy = 0;
      after_reset_checks($sformatf("core reset %0d cycles into a report", k), 1, 0, 1);
      slot_boundary(1);
      cycles(100);
    end

    // stepped over each core cycle of a transfer of regenerator writes
    for (int k = 0; k < 8; k++) begin
      slot_boundary(1);
      cycles(40);
      slot_boundary(1);
      cycles(40);
      report(24'h00_1000, regs[A_LAST_PRB >> 2][8:0]);
      wait_running("core reset during regeneration");
      cycles(100);
      to_phase(0);
      cycles(k);
      pulse_resets(3'b001, CORE_MIN, 0, 0);
      forget_shadow();
      ref_regen_busy = 0;
      after_reset_checks($sformatf("core reset %0d cycles into regenerator writes", k), 1, 0, 1);
      slot_boundary(1);
      cycles(100);
    end

    // normal operation afterwards
    load_shadow(4'b0001, 1 << 15);
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the stepped core resets");
    cycles(400);
    drain_outputs();
  endtask

  // CLK_DIV2 RESET
  task automatic test_reset_div2();
    logic [31:0] status;
    startup();
    ref_outputs = 1;
    bring_up(4'b0011, 1 << 15);
    wr(A_SETTING, 1);
    wr(A_OUT_SHIFT, 17);
    traffic_on = 1;
    slot_boundary(1);
    cycles(200);

    // stepped over each core cycle of a DIRECT_WR transfer: the write lands
    // and clears complete, or it is discarded and the bank stays complete
    wr(A_CTRL, 32'h3);
    for (int k = 0; k < 12; k++) begin
      int tap;
      int old_value;
      logic [19:0] value;
      load_shadow(4'b0011, 1 << 15);
      wr(A_SETTING, 1);
      wr(A_OUT_SHIFT, 17);
      slot_boundary(1);
      cycles(20);
      load_shadow(4'b0001, 1 << 15);
      report(24'h1, 9'd120, 0, 0);
      report(24'h2, 9'd121);
      tap = (5 * k) % TAPS;
      old_value = coef[!ref_active][0][tap];
      value = 20'(random_range(-(1 << 15), 1 << 15));
      to_phase(0);
      fork
        axi_call(1, 0, A_DIRECT_WR, {4'b0000, 2'd0, 6'(tap), value}, 4'hF, 0);
      join_none
      cycles(k + 1);
      pulse_resets(3'b010, 0, DIV2_MIN, 0, 1);
      after_reset_checks($sformatf("clk_div2 reset %0d cycles into a DIRECT_WR", k), 0, 1, 0);
      rd(A_STATUS, status);
      if (status[S_COMPLETE] === 0)
        coef[!ref_active][0][tap] = int'($signed(value));
      else
        coef[!ref_active][0][tap] = old_value;
      if (status[S_COMPLETE] === 0)
        $display("clk_div2 reset %0d cycles into a DIRECT_WR: the write landed", k);
      else
        $display("clk_div2 reset %0d cycles into a DIRECT_WR: the write was discarded", k);
      // the registers' reset values reach the filter at this boundary
      slot_boundary(1);
      cycles(20);
      check_bank($sformatf("swap after clk_div2 reset at step %0d", k));
      cycles(200);
    end

    // stepped over each core cycle of the regenerator's writes
    load_levels();
    for (int k = 0; k < 8; k++) begin
      slot_boundary(1);
      cycles(40);
      slot_boundary(1);
      cycles(40);
      symbol_reports(1 << 16);
      wait_running("clk_div2 reset during regeneration");
      cycles(150);
      to_phase(0);
      cycles(k);
      pulse_resets(3'b010, 0, DIV2_MIN, 0, 1);
      forget_shadow();
      ref_regen_busy = 0;
      after_reset_checks($sformatf("clk_div2 reset %0d cycles into regenerator writes", k), 0, 1, 0);
      expect_reg(A_STATUS, 32'h0, (32'h1 << S_RUNNING) | (32'h1 << S_COMPLETE),
                 "regeneration stopped, bank incomplete");
      slot_boundary(1);
      cycles(20);
      check_bank("no swap after a stopped regeneration");
      check_counters("skipped swap after a stopped regeneration");
      load_levels();
      cycles(100);
    end

    // stepped over each core cycle of a triggering report: at most one
    // regeneration, and a complete bank exactly when one ran
    wr(A_CTRL, 32'h1);
    for (int k = 0; k < 16; k++) begin
      logic [31:0] count;
      slot_boundary(1);
      cycles(40);
      slot_boundary(1);
      cycles(40);
      wr(A_DIRECT_WR, {4'b0000, 2'd3, 6'd0, 20'h00001});
      forget_shadow();
      to_phase(0);
      fork
        report(24'h00_1000, regs[A_LAST_PRB >> 2][8:0]);
      join_none
      cycles(k + 1);
      pulse_resets(3'b010, 0, DIV2_MIN, 0);
      ref_regen_busy = 0;
      wait_resets_done();
      cycles(2 * (MAX_REGEN_DIV2 / 2));
      poll_reg(A_STATUS, 32'h1 << S_RUNNING, 0, 2 * MAX_REGEN_DIV2, "regeneration after clk_div2 reset");
      rd(A_REGEN_COUNT, count);
      rd(A_STATUS, status);
      if (count > 1)
        fail($sformatf("clk_div2 reset at step %0d: %0d regenerations", k, count));
      if (status[S_COMPLETE] !== (count == 1))
        fail($sformatf("clk_div2 reset at step %0d: REGEN_COUNT %0d with STATUS %h", k, count, status));
      ref_regen_count = count;
      wr(A_REGEN_COUNT, 0);
      wr(A_CTRL, 32'h1);
    end
    wr(A_CTRL, 32'h3);
    load_shadow(4'b0001, 1 << 15);
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the stepped clk_div2 resets");
    cycles(400);
    drain_outputs();
  endtask

  // CLK_DIV4 RESET
  task automatic test_reset_div4();
    logic [31:0] count;
    logic [23:0] power_low;
    logic [23:0] power_high;
    startup();
    ref_outputs = 1;
    load_shapes();
    load_levels();
    bring_up(4'b0001, 1 << 15);
    traffic_on = 1;

    // configuration away from the reset values
    wr(A_SUBBAND, {7'h0, 9'd120, 7'h0, 9'd50});
    wr(A_AVG_CFG, 32'h0000_0400);
    wr(A_LAST_PRB, 200);
    slot_boundary(1);
    cycles(40);
    symbol_reports(1 << 12);

    // alone, mid-slot, at its minimum length, while a report is in flight
    to_phase(0);
    fork
      report(24'h00_0777, 9'd47);
    join_none
    cycles(2);
    pulse_resets(3'b100, 0, 0, DIV4_MIN, 1);
    after_reset_checks("clk_div4 reset", 0, 0, 1);
    phase_probe("clk_div4 reset");

    // the averager runs on the registers' configuration for the rest of the slot
    power_low = 24'h00_3456;
    power_high = 24'h00_1234;
    report(power_low, 9'd48);
    report(power_high, 9'd121);
    report(24'h00_7777, 9'd30);
    set_dl(0);
    cycles(40);
    report(24'h00_0001, 9'd200);
    if (!last_report_triggered)
      fail("bench: no trigger after the clk_div4 reset");
    if (ref_snap[0] != {power_low, 8'h00} || ref_snap[1] != {power_high, 8'h00})
      fail("bench: peaks after the clk_div4 reset");
    finish_regeneration("regeneration on the reloaded configuration");

    // a running regeneration goes on through the reset
    slot_boundary(1);
    cycles(40);
    slot_boundary(1);
    cycles(40);
    symbol_reports(1 << 14);
    wait_running("clk_div4 reset during regeneration");
    cycles(100);
    pulse_resets(3'b100, 0, 0, DIV4_MIN);
    finish_regeneration("regeneration through a clk_div4 reset");
    after_reset_checks("clk_div4 reset during regeneration", 0, 0, 1);
    slot_boundary(1);
    cycles(20);
    check_bank("swap after a regeneration that went through a clk_div4 reset");

    // stepped over each core cycle of a triggering report: exactly one
    // regeneration, from this report or from the next one
    wr(A_CTRL, 32'h1);
    for (int k = 0; k < 16; k++) begin
      wr(A_REGEN_COUNT, 0);
      slot_boundary(1);
      cycles(40);
      set_dl(0);
      cycles(40);
      to_phase(0);
      fork
        report(24'h00_1000, 9'd200);
      join_none
      cycles(k + 1);
      pulse_resets(3'b100, 0, 0, DIV4_MIN);
      wait_clear_done($sformatf("clk_div4 reset %0d cycles into a report", k));
      poll_reg(A_STATUS, 32'h1 << S_RUNNING, 0, 2 * MAX_REGEN_DIV2, "regeneration before the next report");
      report(24'h00_1000, 9'd200);
      cycles(100);
      poll_reg(A_STATUS, 32'h1 << S_RUNNING, 0, 2 * MAX_REGEN_DIV2, "regeneration after the next report");
      rd(A_REGEN_COUNT, count);
      if (count != 1)
        fail($sformatf("clk_div4 reset %0d cycles into a report: %0d regenerations", k, count));
      forget_shadow();
      ref_regen_busy = 0;
      ref_pending = 0;
      ref_regen_count = 0;
      wr(A_REGEN_COUNT, 0);
      ref_drop_count = 0;
      wr(A_DROP_COUNT, 0);
    end
    wr(A_CTRL, 32'h3);
    load_shadow(4'b0001, 1 << 15);
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the stepped clk_div4 resets");
    cycles(400);
    drain_outputs();
  endtask

  // RESETS TOGETHER
  task automatic test_reset_together();
    startup();
    ref_outputs = 1;
    bring_up(4'b0001, 1 << 15);
    traffic_on = 1;
    slot_boundary(1);
    cycles(200);

    // both divided-domain resets, stepped over each core cycle of a report
    for (int k = 0; k < 8; k++) begin
      to_phase(0);
      fork
        report(24'h00_0100, 9'd40);
      join_none
      cycles(k);
      pulse_resets(3'b110, 0, DIV2_MIN, DIV4_MIN, 1);
      after_reset_checks($sformatf("clk_div2 and clk_div4 resets, step %0d", k), 0, 1, 1);
      phase_probe("clk_div2 and clk_div4 resets");
      slot_boundary(1);
      cycles(100);
    end

    // all three, stepped over each core cycle of a DIRECT_WR transfer
    for (int k = 0; k < 8; k++) begin
      to_phase(0);
      fork
        axi_call(1, 0, A_DIRECT_WR, 32'h0000_0001, 4'hF, 0);
      join_none
      cycles(k);
      pulse_resets(3'b111, CORE_MIN, DIV2_MIN, DIV4_MIN, 1);
      forget_banks();
      after_reset_checks($sformatf("all resets, step %0d", k), 1, 1, 1);
      phase_probe("all resets");
      cycles(100);
    end

    load_shadow(4'b0001, 1 << 15);
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the resets together");
    cycles(400);
    drain_outputs();
  endtask

  // Called at a falling edge, returns at the falling edge of cycle at_edge.
  task automatic wait_edge(input longint at_edge);
    cycles(int'(at_edge - edge_count));
  endtask

  // REGENERATION AGAINST A SHAPE_CMD ACCESS
  // Reports start only on clk_div4 cycles and transfers on clk_div2
  // cycles, so a step of one clk_div2 cycle between the two reaches every
  // alignment that the ports allow.
  localparam int RACE_FIRST = -12;
  localparam int RACE_LAST = 8;

  int race_outcome[0:1];
  int race_waited;

  task automatic test_shape_race();
    startup();
    ref_outputs = 1;
    load_shapes();

    // Level 0 weights of 64 to 127 show a change of any shape word in its
    // taps, and no tap saturates.
    for (int j = 0; j < 8; j++) begin
      int weight;
      weight = random_range(64, 127);
      if (random32() % 2 == 1)
        weight = -weight;
      wr(A_WEIGHT + 12'(4 * j), 32'(weight) & 32'hFFF);
    end
    wr(A_OUT_SHIFT, 24);
    bring_up(4'b0001, 1 << 15);
    traffic_on = 1;
    slot_boundary(1);
    cycles(40);
    set_dl(0);
    cycles(40);

    for (int write = 1; write >= 0; write--) begin
      string kind;
      kind = "SHAPE_CMD read";
      if (write)
        kind = "SHAPE_CMD write";
      race_outcome[0] = 0;
      race_outcome[1] = 0;
      race_waited = 0;
      for (int step = RACE_FIRST; step <= RACE_LAST; step++)
        shape_race_step(write, step);
      if (write) begin
        $display("%s: regeneration used the old word %0d times, the new word %0d times", kind,
                 race_outcome[0], race_outcome[1]);
        if (race_outcome[0] == 0 || race_outcome[1] == 0)
          fail($sformatf("%s: the sweep did not reach both outcomes", kind));
      end
      $display("%s: response after the regeneration %0d times, before it %0d times", kind,
               race_waited, RACE_LAST - RACE_FIRST + 1 - race_waited);
      if (race_waited == 0 || race_waited == RACE_LAST - RACE_FIRST + 1)
        fail($sformatf("bench: %s: the sweep did not cover both orders", kind));
    end
    drain_outputs();
    check_counters("end of the SHAPE_CMD sweep");
  endtask

  // The report that ends the symbol starts `step` clk_div2 cycles after
  // the command is offered, or before it when negative.
  task automatic shape_race_step(input bit write, input int step);
    string what;
    logic [7:0] addr;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] data_low;
    logic [31:0] data_high;
    longint base;
    longint report_start;
    longint axi_start;
    longint accept_edge;
    longint response_edge;
    longint report_edge;
    int bank;
    int outcome;
    string kind;
    string result;

    kind = "SHAPE_CMD read";
    if (write)
      kind = "SHAPE_CMD write";
    what = $sformatf("%s, step %0d", kind, step);
    addr = 8'(8 * random_range(0, 7) + random_range(0, GROUPS - 1));
    old_word = shape_mem[addr];
    new_word = old_word ^ 64'h8000_8000_8000_8000;
    wr(A_SHAPE_ADDR, addr);
    if (write) begin
      wr(A_SHAPE_WDATA0, new_word[31:0]);
      wr(A_SHAPE_WDATA1, new_word[63:32]);
    end

    // the race
    to_phase(0);
    base = edge_count + 8;
    if (step < 0) begin
      report_start = base;
      axi_start = base - 2 * step;
    end else begin
      axi_start = base + 2 * (step % 2);
      report_start = base + 2 * (step + step % 2);
    end
    fork
      begin
        wait_edge(axi_start);
        wr(A_SHAPE_CMD, write ? 32'h1 : 32'h2);
        accept_edge = srv_w_accept;
        response_edge = srv_b_edge;
        if (!write) begin
          rd(A_SHAPE_RDATA0, data_low);
          rd(A_SHAPE_RDATA1, data_high);
          if ({data_high, data_low} !== old_word)
            fail($sformatf("%s: read returned %h, stored word %h", what, {data_high, data_low},
                           old_word));
        end
      end
      begin
        wait_edge(report_start);
        report(24'h00_0100, regs[A_LAST_PRB >> 2][8:0]);
      end
    join
    if (!last_report_triggered) begin
      fail($sformatf("bench: %s: the report did not trigger", what));
      return;
    end
    report_edge = ref_trigger_edge;
    if (response_edge - accept_edge > 100)
      race_waited++;

    // the regeneration completes once
    poll_reg(A_STATUS, (32'h1 << S_RUNNING) | (32'h1 << S_COMPLETE), 32'h1 << S_COMPLETE,
             2 * (MAX_REGEN_DIV2 + 200), {what, ": regeneration complete"});
    if ((srv_r_edge - report_edge) / 2 > MAX_REGEN_DIV2)
      fail($sformatf("%s: regeneration took %0d clk_div2 cycles", what, (srv_r_edge - report_edge) / 2));
    ref_regen_count++;
    ref_regen_busy = 0;
    check_regeneration_result(what);
    check_counters(what);

    // the shape memory holds the written word, or still the read one
    wr(A_SHAPE_CMD, 32'h2);
    expect_reg(A_SHAPE_RDATA0, write ? new_word[31:0] : old_word[31:0], 32'hFFFF_FFFF,
               {what, ": word read back"});
    expect_reg(A_SHAPE_RDATA1, write ? new_word[63:32] : old_word[63:32], 32'hFFFF_FFFF,
               {what, ": word read back"});

    // Outputs after the swap come from coefficients of the old or of the
    // new word, all of them from the same one.
    bank = !ref_active;
    if (write) begin
      shape_mem[addr] = old_word;
      reference_coefficients(bank);
      cand_coef[0] = coef[bank];
      shape_mem[addr] = new_word;
      reference_coefficients(bank);
      cand_coef[1] = coef[bank];
      cand_sets = 2;
      cand_defer = 0;
      cand_match = 3'b011;
      cand_mixed = 0;
      cand_outputs = 0;
      cand_arm = 1;
    end
    slot_boundary(1);
    cycles(20);
    check_bank({what, ": swap"});
    cycles(150);
    outcome = -1;
    if (write) begin
      if (cand_match == 3'b001 || cand_match == 3'b010)
        outcome = (cand_match == 3'b010);
      else
        fail($sformatf("%s: %0d outputs after the swap do not tell the old word from the new",
                       what, cand_outputs));
      if (outcome == 0 && report_edge > response_edge)
        fail($sformatf("%s: report captured at edge %0d, after the response at edge %0d, and the regeneration used the old word",
                       what, report_edge, response_edge));
      if (outcome >= 0) begin
        coef[bank] = cand_coef[outcome];
        race_outcome[outcome]++;
      end
      cand_active = 0;
    end
    result = write ? "undecided" : "read";
    if (outcome == 0)
      result = "old word";
    if (outcome == 1)
      result = "new word";
    $display("%s: report at edge %0d, command taken at %0d, response at %0d, %s", what,
             report_edge, accept_edge, response_edge, result);

    // next period end
    set_dl(0);
    cycles(60);
  endtask

  // STATUS AFTER A LONE CLK_DIV2 RESET
  task automatic test_status_div2();
    bit [63:0] bad_taps;
    startup();
    ref_outputs = 1;
    load_shapes();

    // bank 1 active, with a tap of bad parity in every slice
    bad_taps = 0;
    for (int s = 0; s < SLICES; s++)
      bad_taps[8 * s + random_range(0, 7)] = 1;
    load_shadow_with(4'b0001, 1 << 15, bad_taps);
    slot_boundary(1);
    cycles(20);
    check_bank("bank 1 made active");

    status_div2_case(0);
    status_div2_case(1);
    status_div2_case(2);

    // the bank that the last regeneration completed is swapped in whole
    slot_boundary(1);
    cycles(20);
    check_bank("swap after the clk_div2 resets");
    traffic_on = 1;
    cycles(300);
    drain_outputs();
  endtask

  // Kind 0: no regeneration running. Kind 1: a regeneration whose writes
  // have begun. Kind 2: the averager clearing after a clk_div4 reset.
  task automatic status_div2_case(input int kind);
    string what;
    logic [31:0] expected;
    logic [31:0] mask;

    what = kind == 0 ? "clk_div2 reset, no regeneration" :
           kind == 1 ? "clk_div2 reset, regeneration writing" :
                       "clk_div2 reset, averager clearing";

    // configuration that a reset took back; swaps stay off
    wr(A_CTRL, 32'h1);
    load_levels();

    // parity errors from traffic on the active bank
    traffic_on = 1;
    slot_boundary(1);
    cycles(40);
    set_dl(0);
    cycles(40);
    drain_outputs();

    // overrun and phase error
    req_sample_data = random32();
    req_sample = 1;
    cycles(5);
    req_sample_data = random32();
    req_sample = 1;
    cycles(60);
    pulse_div_sync(1);
    cycles(10);
    if (kind == 1)
      expect_reg(A_STATUS, 32'h1 << S_COMPLETE, (32'h1 << S_COMPLETE) | (32'h1 << S_RUNNING),
                 {what, ": shadow complete before the regeneration"});

    // level and peaks
    symbol_reports(1 << 20);
    if (!last_report_triggered)
      fail($sformatf("bench: %s: no trigger", what));
    if (kind == 1) begin
      // A write has been taken once the bank reads incomplete.
      poll_reg(A_STATUS, (32'h1 << S_RUNNING) | (32'h1 << S_COMPLETE), 32'h1 << S_RUNNING, 400,
               {what, ": first regenerator write"});
    end else begin
      finish_regeneration(what);
    end
    if (ref_level == 0 || ref_snap[0] == 0 || ref_snap[1] == 0)
      fail($sformatf("bench: %s: level %0d, peaks %h %h", what, ref_level, ref_snap[0], ref_snap[1]));
    if (kind == 2) begin
      pulse_resets(3'b100, 0, 0, DIV4_MIN);
      wait_resets_done();
    end

    // before the reset
    expected = status_expected();
    expected[S_COMPLETE] = kind != 1;
    expected[S_RUNNING] = kind == 1;
    expected[5:4] = ref_level;
    expected[S_CLEARING] = kind == 2;
    mask = 32'h00FF_037F;
    if (ref_parity == 0 || !ref_overrun || !ref_phase_error || !ref_active || !ref_coef_valid)
      fail($sformatf("bench: %s: STATUS expected %h before the reset", what, expected));
    expect_reg(A_STATUS, expected, mask, {what, ": STATUS before the reset"});
    if (kind != 2) begin
      expect_reg(A_PEAK_LOWER, ref_snap[0], 32'hFFFF_FFFF, {what, ": PEAK_LOWER before the reset"});
      expect_reg(A_PEAK_UPPER, ref_snap[1], 32'hFFFF_FFFF, {what, ": PEAK_UPPER before the reset"});
    end

    // the reset, and STATUS right after it
    pulse_resets(3'b010, 0, DIV2_MIN, 0, 1);
    wait_resets_done();
    while (!first_done_axi)
      @(negedge clk_core);
    expected = 0;
    expected[S_ACTIVE] = 1;
    expected[S_COEF_VALID] = 1;
    expected[S_COMPLETE] = kind != 1;
    expected[S_CLEARING] = kind == 2;
    expect_reg(A_STATUS, expected, 32'hFFFF_FFFF, {what, ": STATUS after the reset"});
    expect_reg(A_PEAK_LOWER, 0, 32'hFFFF_FFFF, {what, ": PEAK_LOWER after the reset"});
    expect_reg(A_PEAK_UPPER, 0, 32'hFFFF_FFFF, {what, ": PEAK_UPPER after the reset"});
    check_all_registers({what, ": registers"}, 0);
    if (kind == 2)
      wait_clear_done(what);
    check_counters(what);
  endtask

  // AVERAGER CONFIGURATION AT A SLOT BOUNDARY
  // alpha is set to 4 at one slot_start and to 0 at the next, which is
  // captured in each divider phase in turn. With alpha 0 every average is
  // its last report, so the peaks show the alpha that was used whatever
  // the averager did before.
  task automatic test_config_copy();
    int missed;
    startup();
    ref_outputs = 1;
    load_levels();
    wr(A_CTRL, 32'h1);
    missed = 0;
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < 4; p++) begin
        string what;
        int errors_before;
        what = $sformatf("alpha 0, slot_start captured at phase %0d", p);
        wr(A_AVG_CFG, 32'h0000_0804);
        to_phase(0);
        slot(0, 0);
        cycles(40);
        wr(A_AVG_CFG, 32'h0000_0800);
        cycles(40);
        to_phase((p + 3) % 4);
        slot(1, 0);
        cycles(40);
        set_dl(0);
        cycles(40);
        errors_before = errors;
        symbol_reports(1 << 20);
        finish_regeneration(what);
        if (errors != errors_before)
          missed++;
        if (errors == errors_before)
          $display("%s: taken", what);
        else
          $display("%s: not taken", what);
      end
    end
    $display("averager configuration not taken at %0d of 8 slot boundaries", missed);

    // configuration written in mid-slot
    write_config(0);
    to_phase(0);
    slot(0, 0);
    cycles(40);
    for (int s = 0; s < 4; s++) begin
      bit now;
      string what;
      int errors_before;
      now = s % 2;
      what = $sformatf("configuration %0d written in a slot begun at phase %0d", !now, s);
      errors_before = errors;
      to_phase((s + 3) % 4);
      slot(1, 0);
      cycles(40);
      config_reports(6);
      fork
        write_config(!now);
        config_reports(6);
      join
      config_reports(6);
      set_dl(0);
      cycles(40);
      config_reports(6);
      report(24'h00_4000, now ? 9'd272 : 9'd280);
      report(24'h00_4000, now ? 9'd280 : 9'd272);
      if (!last_report_triggered)
        fail("bench: regeneration not triggered");
      finish_regeneration(what);
      if (errors == errors_before)
        $display("%s: old configuration until the next boundary", what);
      else
        $display("%s: wrong configuration", what);
    end
    check_counters("configuration written in mid-slot");
  endtask

  // Configuration 0 is the reset one (PRBs 100 to 171, alpha 4, N 8, L 272),
  // configuration 1 has PRBs 104 to 166, alpha 0, N 16 and L 280.
  task automatic write_config(input bit second);
    wr(A_SUBBAND, second ? 32'h00A6_0068 : 32'h00AB_0064);
    wr(A_AVG_CFG, second ? 32'h0000_1000 : 32'h0000_0804);
    wr(A_LAST_PRB, second ? 32'd280 : 32'd272);
  endtask

  // The two configurations place each of these PRBs differently: inside
  // the subband under one of them, or at another distance from its edge.
  task automatic config_reports(input int count);
    logic [8:0] prbs[6] = '{9'd101, 9'd95, 9'd90, 9'd170, 9'd175, 9'd180};
    for (int i = 0; i < count; i++)
      report(24'(random_range(1 << 12, 1 << 20)), prbs[i % 6]);
  endtask

  // SLOT_START AGAINST A DIRECT_WR AND ITS COMMIT
  // The active bank holds set 0 and the shadow the complete set 1. A data
  // write makes set 2 of set 1, and a commit follows.
  int direct_outcome[0:2];

  task automatic test_slot_direct();
    longint after_commit;
    bit ok;
    startup();
    ref_outputs = 1;
    bring_up(4'b0001, 1 << 15);

    // a full history, so that every tap reaches the outputs
    traffic_on = 1;
    cycles(800);
    direct_outcome = '{0, 0, 0};
    for (int step = -6; step < 200; step++) begin
      slot_direct_step(step, after_commit, ok);
      if (!ok || after_commit > 8)
        break;
      if (step == 199)
        fail("bench: the sweep never passed the commit's response");
    end
    $display("slot_start against DIRECT_WR: %0d swaps without the write, %0d skips, %0d swaps with it",
             direct_outcome[1], direct_outcome[0], direct_outcome[2]);
    if (direct_outcome[0] == 0 || direct_outcome[1] == 0 || direct_outcome[2] == 0)
      fail("slot_start against DIRECT_WR: the sweep did not reach every outcome");
    drain_outputs();
    check_counters("end of the DIRECT_WR sweep");
  endtask

  // The slot_start is captured `step` core cycles after the edge that
  // begins the cycle in which the data write is offered.
  task automatic slot_direct_step(input int step, output longint after_commit, output bit ok);
    string what;
    int bank;
    int tap;
    int value;
    longint offer;
    longint data_accept;
    longint data_response;
    longint commit_accept;
    longint commit_response;
    longint slot_edge;
    logic [31:0] status;
    logic [31:0] skips;
    bit swapped;
    bit skipped;
    int outcome;
    string result;
    logic [2:0] allowed;

    what = $sformatf("slot_start at step %0d of a DIRECT_WR", step);
    ok = 0;
    after_commit = 0;
    bank = ref_active;
    tap = random_range(0, TAPS - 1);
    value = coef[!bank][0][tap];
    value = value >= 0 ? value - (1 << 17) : value + (1 << 17);
    cand_coef[0] = coef[bank];
    cand_coef[1] = coef[!bank];
    cand_coef[2] = coef[!bank];
    cand_coef[2][0][tap] = value;
    cand_sets = 3;
    cand_defer = 1;
    cand_match = 3'b111;
    cand_mixed = 0;
    cand_outputs = 0;

    to_phase(0);
    offer = edge_count + 16;
    fork
      begin
        wait_edge(offer);
        wr(A_DIRECT_WR, {4'b0000, 2'd0, 6'(tap), 20'(value)});
        data_accept = srv_w_accept;
        data_response = srv_b_edge;
        wr(A_DIRECT_WR, 32'h8000_0000);
        commit_accept = srv_w_accept;
        commit_response = srv_b_edge;
      end
      begin
        wait_edge(offer + step - 1);
        cand_arm = 1;
        slot(0, 0);
      end
    join
    slot_edge = cand_slot_edge;
    after_commit = slot_edge - commit_response;

    // STATUS.active_bank and SKIP_COUNT tell a swap from a skip
    rd(A_STATUS, status);
    rd(A_SKIP_COUNT, skips);
    swapped = status[S_ACTIVE] !== 1'(bank);
    skipped = skips === count16(ref_skip_count + 1);
    if (swapped == skipped || (!skipped && skips !== count16(ref_skip_count)))
      fail($sformatf("%s: STATUS %h and SKIP_COUNT %0d disagree (%0d skips before)", what, status,
                     skips, ref_skip_count));

    // the outputs tell which set was swapped in
    cycles(100);
    allowed = swapped ? 3'b110 : 3'b001;
    case (cand_match & allowed)
      3'b001: outcome = 0;
      3'b010: outcome = 1;
      3'b100: outcome = 2;
      default: outcome = -1;
    endcase
    result = "no single set";
    case (outcome)
      0: result = "skipped";
      1: result = "swapped without the write";
      2: result = "swapped with the write";
      default: ;
    endcase
    $display("%s: slot_start at edge %0d, data write taken at %0d, response %0d, commit taken at %0d, response %0d: %s",
             what, slot_edge, data_accept, data_response, commit_accept, commit_response, result);
    if (outcome < 0) begin
      fail($sformatf("%s: %s, and %0d outputs agree with sets %b", what,
                     swapped ? "swapped" : "skipped", cand_outputs, cand_match));
      return;
    end
    if (slot_edge < data_accept && outcome != 1)
      fail($sformatf("%s: captured before the data write was taken, so the shadow bank must be swapped in without it",
                     what));
    if (slot_edge > data_response && outcome == 1)
      fail($sformatf("%s: captured after the data write's response, yet swapped in the bank without it", what));
    if (slot_edge > data_response && slot_edge <= commit_accept && outcome != 0)
      fail($sformatf("%s: captured between the data write's response and the commit, so the swap must be skipped",
                     what));
    if (slot_edge <= commit_accept && outcome == 2)
      fail($sformatf("%s: swapped in the written bank before the commit was taken", what));
    direct_outcome[outcome]++;

    // book the outcome
    case (outcome)
      0: ref_skip_count++;
      1: begin
        ref_active = !bank;
        coef[!bank][0][tap] = cand_coef[1][0][tap];
        coef[bank][0][tap] = value;
      end
      default: ref_active = !bank;
    endcase
    cand_active = 0;
    cycles(60);
    check_bank({what, ": bank after the outputs"});
    check_counters(what);

    // the shadow bank holds what the outcome left in it
    if (outcome == 2) begin
      expect_reg(A_STATUS, 0, 32'h1 << S_COMPLETE, {what, ": shadow incomplete after the swap"});
      wr(A_DIRECT_WR, 32'h8000_0000);
    end
    poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400, {what, ": shadow complete"});
    slot_boundary(0);
    cycles(20);
    check_bank({what, ": swap to the shadow bank"});
    cycles(150);
    wr(A_DIRECT_WR, 32'h8000_0000);
    poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400, {what, ": commit of the old bank"});
    ok = 1;
  endtask

  // COUNTER SATURATION
  // Reports in every clk_div4 cycle drop every second one, and slot_starts
  // with swaps off skip every swap.
  task automatic test_saturate();
    startup();
    ref_outputs = 1;
    wr(A_CTRL, 32'h1);
    req_swap = 0;
    flood_reports = 1;
    flood_slots = 1;
    while (ref_drop_count < 65536 + 64 || ref_skip_count < 65536 + 64)
      cycles(1000);
    check_counters("DROP_COUNT and SKIP_COUNT past 65,535");
    cycles(4000);
    check_counters("DROP_COUNT and SKIP_COUNT after more events");
    flood_reports = 0;
    flood_slots = 0;
    cycles(40);
    wr(A_DROP_COUNT, 32'h0);
    wr(A_SKIP_COUNT, 32'hFFFF_FFFF);
    check_counters("DROP_COUNT and SKIP_COUNT written");
    report(24'h00_0100, 9'd130, 0, 0);
    report(24'h00_0100, 9'd131);
    slot(0, 0);
    cycles(20);
    check_counters("one event after the clear");
    $display("DROP_COUNT and SKIP_COUNT saturated and cleared, %0d core cycles", edge_count);
  endtask

  // Every regeneration is given its full length, so that none restarts.
  task automatic test_saturate_regen();
    logic [31:0] cycles_reg;
    int spacing;
    startup();
    ref_outputs = 1;
    wr(A_CTRL, 32'h1);
    regen_once();
    finish_regeneration("first regeneration");
    rd(A_REGEN_CYCLES, cycles_reg);
    spacing = 2 * int'(cycles_reg[15:0]) + 64;
    while (ref_regen_count < 65536 + 4) begin
      regen_once();
      ref_regen_count++;
      ref_regen_busy = 0;
      cycles(spacing);
      if (ref_regen_count % 8192 == 0) begin
        check_counters($sformatf("after %0d regenerations", ref_regen_count));
        $display("%0d regenerations, %0d core cycles", ref_regen_count, edge_count);
      end
    end
    check_counters("REGEN_COUNT past 65,535");
    regen_once();
    ref_regen_count++;
    ref_regen_busy = 0;
    cycles(spacing);
    check_counters("REGEN_COUNT after one more");
    wr(A_REGEN_COUNT, 32'h0);
    check_counters("REGEN_COUNT written");
  endtask

  task automatic regen_once();
    slot(1, 0);
    cycles(16);
    slot(0, 0);
    cycles(4);
    report(24'h00_0100, regs[A_LAST_PRB >> 2][8:0]);
    if (!last_report_triggered)
      fail("bench: regeneration not triggered");
  endtask

  // CASES
  task automatic test_cases();
    string names[$];
    string rest;
    int start;
    rest = case_list;
    start = 0;
    for (int i = 0; i <= rest.len(); i++) begin
      if (i == rest.len() || rest.getc(i) == ",") begin
        if (i > start)
          names.push_back(rest.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      startup();
      play_case(names[i], names[i] == "workload");
    end
  endtask

  // One process for each test keeps the simulator's generated code in
  // pieces of a size that compiles quickly.
  string  test_list[14] = '{"case", "smoke", "regs", "regen", "reset_core", "reset_div2",
                            "reset_div4", "reset_together", "shape_race", "status_div2",
                            "slot_direct", "saturate", "saturate_regen", "config_copy"};
  int     test_id = -1;
  bit     test_done = 0;

  initial begin
    forever begin
      wait (test_id == 0);
      test_cases();
      test_done = 1;
      wait (test_id != 0);
    end
  end

  initial begin
    forever begin
      wait (test_id == 1);
      test_smoke();
      test_done = 1;
      wait (test_id != 1);
    end
  end

  initial begin
    forever begin
      wait (test_id == 2);
      test_regs();
      test_done = 1;
      wait (test_id != 2);
    end
  end

  initial begin
    forever begin
      wait (test_id == 3);
      test_regen();
      test_done = 1;
      wait (test_id != 3);
    end
  end

  initial begin
    forever begin
      wait (test_id == 4);
      test_reset_core();
      test_done = 1;
      wait (test_id != 4);
    end
  end

  initial begin
    forever begin
      wait (test_id == 5);
      test_reset_div2();
      test_done = 1;
      wait (test_id != 5);
    end
  end

  initial begin
    forever begin
      wait (test_id == 6);
      test_reset_div4();
      test_done = 1;
      wait (test_id != 6);
    end
  end

  initial begin
    forever begin
      wait (test_id == 7);
      test_reset_together();
      test_done = 1;
      wait (test_id != 7);
    end
  end

  initial begin
    forever begin
      wait (test_id == 8);
      test_shape_race();
      test_done = 1;
      wait (test_id != 8);
    end
  end

  initial begin
    forever begin
      wait (test_id == 9);
      test_status_div2();
      test_done = 1;
      wait (test_id != 9);
    end
  end

  initial begin
    forever begin
      wait (test_id == 10);
      test_slot_direct();
      test_done = 1;
      wait (test_id != 10);
    end
  end

  initial begin
    forever begin
      wait (test_id == 11);
      test_saturate();
      test_done = 1;
      wait (test_id != 11);
    end
  end

  initial begin
    forever begin
      wait (test_id == 12);
      test_saturate_regen();
      test_done = 1;
      wait (test_id != 12);
    end
  end

  initial begin
    forever begin
      wait (test_id == 13);
      test_config_copy();
      test_done = 1;
      wait (test_id != 13);
    end
  end

  task automatic reseed();
    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (rng == 0)
      rng = 1;
  endtask

  task automatic forget_memories();
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < 4; n++)
        for (int t = 0; t < 64; t++) begin
          coef_known[b][n][t] = 0;
          coef_bad[b][n][t] = 0;
        end
    for (int a = 0; a < 256; a++)
      shape_known[a] = 0;
  endtask

  // BETWEEN TESTS
  // A test of a list starts from the bench state of a new run. Its own
  // start-up then resets the block, whose memories keep their contents,
  // so the bench forgets what it knew of them.
  task automatic bench_defaults();
    while (srv_issued != srv_done || req_report || report_left > 0)
      @(negedge clk_core);
    drain_outputs();
    traffic_gap_min = 9;
    traffic_gap_max = 10;
    traffic_wait = 0;
    flood_reports = 0;
    flood_slots = 0;
    flood_last_slot = -1000;
    scan_clk_on = 0;
    ref_outputs = 0;
    ref_regen_busy = 0;
    regen_seen_running = 0;
    regen_seen_cycles = 0;
    last_report_triggered = 0;
    cand_sets = 0;
    cand_active = 0;
    cand_arm = 0;
    cand_defer = 0;
    cand_slot_edge = -1;
    cand_outputs = 0;
    cand_mixed = 0;
    first_done_axi = 1;
    first_done_report = 1;
    outputs_seen = 0;
    outputs_zero = 0;
    worst_latency = 0;
    latency_sum = 0;
    forget_memories();
    reseed();
  endtask

  // +test=A,B runs the tests in turn, each after its own start-up.
  initial begin
    string names[$];
    int start;
    int id;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("casedir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    reseed();
    reference_core_reset();
    forget_memories();
    $display("test %s, seed %0d, clk_core period %.4f ns, SLICES %0d", test_name, seed, period_ns,
             SLICES);
    @(negedge clk_core);

    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      id = -1;
      foreach (test_list[k])
        if (test_list[k] == names[i])
          id = k;
      if (id < 0) begin
        fail({"unknown test ", names[i]});
        finish_run();
      end
    end

    foreach (names[i]) begin
      foreach (test_list[k])
        if (test_list[k] == names[i])
          id = k;
      if (i > 0)
        bench_defaults();
      $display("test %s begins at edge %0d", names[i], edge_count);
      test_id = id;
      wait (test_done);
      test_done = 0;
      test_id = -1;
      $display("test %s ends at edge %0d with %0d errors", names[i], edge_count, errors + axi.errors);
    end
    cycles(20);
    finish_run();
  end

endmodule
