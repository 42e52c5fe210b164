// Guard-band receive filter of one receive antenna.
module myna_gbf #(
  parameter SLICES = 8
) (
  // CLOCKS AND RESETS
  input  wire        clk_core,
  input  wire        scan_clk,
  input  wire        rst_core_n,
  input  wire        rst_div2_n,
  input  wire        rst_div4_n,
  input  wire        div_sync,

  // SAMPLES
  input  wire        smp_in_valid,
  input  wire [31:0] smp_in_data,
  output wire        smp_out_valid,
  output wire [31:0] smp_out_data,

  // SLOT TIMING
  input  wire        slot_start,
  input  wire        slot_dl,

  // LEAKAGE REPORTS
  input  wire        leak_valid,
  input  wire [23:0] leak_power,
  input  wire [8:0]  leak_prb,

  // REGISTERS
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  input  wire [11:0] s_axi_araddr,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,

  // SCAN
  input  wire        scan_en,
  input  wire        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,           // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  // Scan chains are stitched after placement, which replaces this tie.
  assign scan_out = 8'b0;

  // CLOCKS
  wire       clk;
  wire       clk_div2;
  wire       clk_div4;
  wire [1:0] phase;

  // RESETS
  wire core_arst_n;
  wire div2_arst_n;
  wire div2_srst;
  wire div4_arst_n;
  wire div4_srst;

  // CORE TO REGISTERS
  wire        st_phase_error;
  wire        st_overrun;
  wire [7:0]  st_parity;
  wire        st_active_bank;
  wire        st_shadow_complete;
  wire        st_coef_valid;
  wire [15:0] st_skip_count;
  wire        wr_full;
  wire        period_pending;
  wire        slot_toggle;

  // REGISTERS TO CORE
  wire [1:0]  cfg_setting;
  wire [4:0]  cfg_out_shift;
  wire        cfg_swap_enable;
  wire        clr_overrun;
  wire        clr_phase_error;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]  clr_parity;               // upper bits unused below eight slices
  /* verilator lint_on UNUSEDSIGNAL */
  wire        clr_skip_count;
  wire        regen_running;
  wire        div2_in_reset;
  wire        wr_valid;
  wire [5:0]  wr_tap;
  wire [1:0]  wr_setting;
  wire [20:0] wr_word;
  wire        wr_data;
  wire        wr_last;

  // REGISTERS TO AVERAGER
  wire [8:0]  cfg_lo;
  wire [8:0]  cfg_hi;
  wire [3:0]  cfg_alpha;
  wire [7:0]  cfg_n;
  wire [8:0]  cfg_last_prb;
  wire        cfg_regen_enable;
  wire        clr_drop_count;
  wire [15:0] drop_count;
  wire        avg_clearing;

  // AVERAGER TO REGENERATOR
  wire [31:0] peak_lower;
  wire [31:0] peak_upper;
  wire        trigger_toggle;

  // REGISTERS TO REGENERATOR
  wire [95:0]  thresholds;
  wire [383:0] weights;
  wire         shape_req;
  wire         shape_write;
  wire [7:0]   shape_addr;
  wire [63:0]  shape_wdata;
  wire         shape_ack;
  wire [63:0]  shape_rdata;
  wire         direct_req;
  wire [19:0]  direct_coef;
  wire [5:0]   direct_tap;
  wire [1:0]   direct_setting;
  wire         direct_invert;
  wire         direct_commit;
  wire         direct_ack;
  wire         clr_regen_count;
  wire [1:0]   level;
  wire [31:0]  level_peak_lower;
  wire [31:0]  level_peak_upper;
  wire [15:0]  regen_count;
  wire [15:0]  regen_cycles;

  // SAMPLE PATH
  wire        slot_captured;
  wire        hist_write_a;
  wire        hist_write_b;
  wire [6:0]  hist_write_address;
  wire [63:0] hist_write_data;
  wire        hist_read;
  wire [6:0]  hist_address_a;
  wire [6:0]  hist_address_b;
  wire [63:0] hist_data_a;
  wire [63:0] hist_data_b;
  wire        pair_start;
  wire        pair_abandon;
  wire        word_written;
  wire [7:0]  word_index;

  wire        active_bank;
  wire        coef_valid;
  wire [1:0]  setting;
  wire [4:0]  out_shift;
  wire [1:0]  bank_busy;

  wire              step_valid;
  wire [2:0]        step_slice;
  wire              step_pass;
  wire              step_bank;
  wire [1:0]        step_setting;
  wire              step_coef_valid;
  wire [SLICES-1:0] abort;
  wire [127:0]      read_data;
  wire [SLICES-1:0] slice_ready;

  wire              last_step;
  wire [4:0]        last_shift;
  wire              last_coef_valid;

  wire              write_valid;
  wire [2:0]        write_slice;
  wire [5:0]        write_address;
  wire [20:0]       write_word;
  wire [SLICES-1:0] write_pending;

  wire [40*SLICES+39:0] cascade_i;
  wire [40*SLICES+39:0] cascade_q;
  wire [SLICES-1:0]     parity_error;

  // Only slice 0 reports its sum and its coefficient reads; the others feed
  // the cascade.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [SLICES-1:0]     sum_valid;
  wire [SLICES-1:0]     coef_done;
  wire [SLICES-1:0]     coef_done_bank;
  /* verilator lint_on UNUSEDSIGNAL */

  // CLOCK GENERATION
  myna_clk_gen u_clk_gen (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .div_sync        (div_sync),
    .core_arst_n     (core_arst_n),
    .clr_phase_error (clr_phase_error),
    .clk_core_g      (clk),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .phase           (phase),
    .st_phase_error  (st_phase_error)
  );

  // RESET SYNCHRONIZERS
  /* verilator lint_off PINCONNECTEMPTY */
  myna_rst_sync #(
    .LONE_RESET (0)
  ) u_rst_core (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_lone_n (1'b1),
    .scan_mode  (scan_mode),
    .arst_n     (core_arst_n),
    .srst       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  myna_rst_sync #(
    .LONE_RESET (1)
  ) u_rst_div2 (
    .clk        (clk_div2),
    .rst_core_n (rst_core_n),
    .rst_lone_n (rst_div2_n),
    .scan_mode  (scan_mode),
    .arst_n     (div2_arst_n),
    .srst       (div2_srst)
  );

  myna_rst_sync #(
    .LONE_RESET (1)
  ) u_rst_div4 (
    .clk        (clk_div4),
    .rst_core_n (rst_core_n),
    .rst_lone_n (rst_div4_n),
    .scan_mode  (scan_mode),
    .arst_n     (div4_arst_n),
    .srst       (div4_srst)
  );

  // SAMPLE INPUT AND HISTORY
  myna_smp_in u_smp_in (
    .clk                (clk),
    .arst_n             (core_arst_n),
    .smp_in_valid       (smp_in_valid),
    .smp_in_data        (smp_in_data),
    .slot_captured      (slot_captured),
    .hist_write_a       (hist_write_a),
    .hist_write_b       (hist_write_b),
    .hist_write_address (hist_write_address),
    .hist_write_data    (hist_write_data),
    .pair_start         (pair_start),
    .pair_abandon       (pair_abandon),
    .word_written       (word_written),
    .word_index         (word_index),
    .clear_overrun      (clr_overrun),
    .overrun            (st_overrun)
  );

  myna_hist_ram u_hist_a (
    .clk           (clk),
    .write         (hist_write_a),
    .write_address (hist_write_address),
    .write_data    (hist_write_data),
    .read          (hist_read),
    .read_address  (hist_address_a),
    .read_data     (hist_data_a)
  );

  myna_hist_ram u_hist_b (
    .clk           (clk),
    .write         (hist_write_b),
    .write_address (hist_write_address),
    .write_data    (hist_write_data),
    .read          (hist_read),
    .read_address  (hist_address_b),
    .read_data     (hist_data_b)
  );

  // SEQUENCER
  myna_fir_seq #(
    .SLICES (SLICES)
  ) u_fir_seq (
    .clk             (clk),
    .arst_n          (core_arst_n),
    .pair_start      (pair_start),
    .pair_abandon    (pair_abandon),
    .word_written    (word_written),
    .word_index      (word_index),
    .active_bank     (active_bank),
    .coef_valid      (coef_valid),
    .setting         (setting),
    .out_shift       (out_shift),
    .hist_read       (hist_read),
    .hist_address_a  (hist_address_a),
    .hist_address_b  (hist_address_b),
    .hist_data_a     (hist_data_a),
    .hist_data_b     (hist_data_b),
    .slice_ready     (slice_ready),
    .step_valid      (step_valid),
    .step_slice      (step_slice),
    .step_pass       (step_pass),
    .step_bank       (step_bank),
    .step_setting    (step_setting),
    .step_coef_valid (step_coef_valid),
    .abort           (abort),
    .read_data       (read_data),
    .last_step       (last_step),
    .last_shift      (last_shift),
    .last_coef_valid (last_coef_valid),
    .coef_done       (coef_done[0]),
    .coef_done_bank  (coef_done_bank[0]),
    .bank_busy       (bank_busy)
  );

  // MAC SLICES
  assign cascade_i[40*SLICES+39:40*SLICES] = 40'd0;
  assign cascade_q[40*SLICES+39:40*SLICES] = 40'd0;

  genvar s;
  generate
    for (s = 0; s < SLICES; s = s + 1) begin : g_slice
      myna_mac_slice #(
        .INDEX (s)
      ) u_slice (
        .clk             (clk),
        .arst_n          (core_arst_n),
        .scan_en         (scan_en),
        .step_valid      (step_valid),
        .step_slice      (step_slice),
        .step_pass       (step_pass),
        .step_bank       (step_bank),
        .step_setting    (step_setting),
        .step_coef_valid (step_coef_valid),
        .abort           (abort[s]),
        .read_data       (read_data),
        .ready           (slice_ready[s]),
        .write_valid     (write_valid),
        .write_slice     (write_slice),
        .write_address   (write_address),
        .write_word      (write_word),
        .write_pending   (write_pending[s]),
        .cascade_in_i    (cascade_i[40*s+79:40*s+40]),
        .cascade_in_q    (cascade_q[40*s+79:40*s+40]),
        .cascade_out_i   (cascade_i[40*s+39:40*s]),
        .cascade_out_q   (cascade_q[40*s+39:40*s]),
        .sum_valid       (sum_valid[s]),
        .coef_done       (coef_done[s]),
        .coef_done_bank  (coef_done_bank[s]),
        .clear_parity    (clr_parity[s]),
        .parity_error    (parity_error[s])
      );
    end

    if (SLICES < 8) begin : g_parity_pad
      assign st_parity = {{(8-SLICES){1'b0}}, parity_error};
    end else begin : g_parity_full
      assign st_parity = parity_error;
    end
  endgenerate

  // OUTPUT STAGE
  myna_fir_out u_fir_out (
    .clk             (clk),
    .arst_n          (core_arst_n),
    .last_step       (last_step),
    .last_shift      (last_shift),
    .last_coef_valid (last_coef_valid),
    .sum_valid       (sum_valid[0]),
    .sum_i           (cascade_i[39:0]),
    .sum_q           (cascade_q[39:0]),
    .smp_out_valid   (smp_out_valid),
    .smp_out_data    (smp_out_data)
  );

  // COEFFICIENT BANKS AND SLOT TIMING
  myna_coef_bank #(
    .SLICES (SLICES)
  ) u_coef_bank (
    .clk             (clk),
    .arst_n          (core_arst_n),
    .phase           (phase),
    .slot_start      (slot_start),
    .slot_dl         (slot_dl),
    .slot_captured   (slot_captured),
    .cfg_setting     (cfg_setting),
    .cfg_out_shift   (cfg_out_shift),
    .cfg_swap_enable (cfg_swap_enable),
    .regen_running   (regen_running),
    .div2_in_reset   (div2_in_reset),
    .clr_skip_count  (clr_skip_count),
    .wr_valid        (wr_valid),
    .wr_tap          (wr_tap),
    .wr_setting      (wr_setting),
    .wr_word         (wr_word),
    .wr_data         (wr_data),
    .wr_last         (wr_last),
    .wr_full         (wr_full),
    .bank_busy       (bank_busy),
    .write_valid     (write_valid),
    .write_slice     (write_slice),
    .write_address   (write_address),
    .write_word      (write_word),
    .write_pending   (write_pending),
    .trigger_toggle  (trigger_toggle),
    .period_pending  (period_pending),
    .slot_toggle     (slot_toggle),
    .active_bank     (active_bank),
    .coef_valid      (coef_valid),
    .setting         (setting),
    .out_shift       (out_shift),
    .shadow_complete (st_shadow_complete),
    .skip_count      (st_skip_count)
  );

  assign st_active_bank = active_bank;
  assign st_coef_valid  = coef_valid;

  // LEAKAGE AVERAGER
  myna_leak_avg u_leak_avg (
    .clk_div4         (clk_div4),
    .scan_en          (scan_en),
    .arst_n           (div4_arst_n),
    .srst             (div4_srst),
    .leak_valid       (leak_valid),
    .leak_power       (leak_power),
    .leak_prb         (leak_prb),
    .period_pending   (period_pending),
    .slot_toggle      (slot_toggle),
    .cfg_lo           (cfg_lo),
    .cfg_hi           (cfg_hi),
    .cfg_alpha        (cfg_alpha),
    .cfg_n            (cfg_n),
    .cfg_last_prb     (cfg_last_prb),
    .cfg_regen_enable (cfg_regen_enable),
    .clr_drop_count   (clr_drop_count),
    .drop_count       (drop_count),
    .avg_clearing     (avg_clearing),
    .peak_lower       (peak_lower),
    .peak_upper       (peak_upper),
    .trigger_toggle   (trigger_toggle)
  );

  // REGENERATOR
  myna_regen #(
    .SLICES (SLICES)
  ) u_regen (
    .clk_div2           (clk_div2),
    .scan_en            (scan_en),
    .arst_n             (div2_arst_n),
    .srst               (div2_srst),
    .trigger_toggle     (trigger_toggle),
    .peak_lower         (peak_lower),
    .peak_upper         (peak_upper),
    .thresholds         (thresholds),
    .weights            (weights),
    .shape_req          (shape_req),
    .shape_write        (shape_write),
    .shape_addr         (shape_addr),
    .shape_wdata        (shape_wdata),
    .shape_ack          (shape_ack),
    .shape_rdata        (shape_rdata),
    .direct_req         (direct_req),
    .direct_coef        (direct_coef),
    .direct_tap         (direct_tap),
    .direct_setting     (direct_setting),
    .direct_invert      (direct_invert),
    .direct_commit      (direct_commit),
    .direct_ack         (direct_ack),
    .clr_regen_count    (clr_regen_count),
    .regen_running      (regen_running),
    .level              (level),
    .level_peak_lower   (level_peak_lower),
    .level_peak_upper   (level_peak_upper),
    .regen_count        (regen_count),
    .regen_cycles       (regen_cycles),
    .wr_full            (wr_full),
    .st_shadow_complete (st_shadow_complete),
    .wr_valid           (wr_valid),
    .wr_tap             (wr_tap),
    .wr_setting         (wr_setting),
    .wr_word            (wr_word),
    .wr_data            (wr_data),
    .wr_last            (wr_last),
    .div2_in_reset      (div2_in_reset)
  );

  // REGISTERS
  myna_axi_regs #(
    .SLICES (SLICES)
  ) u_axi_regs (
    .clk_div2           (clk_div2),
    .scan_en            (scan_en),
    .arst_n             (div2_arst_n),
    .srst               (div2_srst),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_setting        (cfg_setting),
    .cfg_out_shift      (cfg_out_shift),
    .cfg_swap_enable    (cfg_swap_enable),
    .clr_overrun        (clr_overrun),
    .clr_phase_error    (clr_phase_error),
    .clr_parity         (clr_parity),
    .clr_skip_count     (clr_skip_count),
    .st_active_bank     (st_active_bank),
    .st_shadow_complete (st_shadow_complete),
    .st_coef_valid      (st_coef_valid),
    .st_overrun         (st_overrun),
    .st_phase_error     (st_phase_error),
    .st_parity          (st_parity),
    .st_skip_count      (st_skip_count),
    .cfg_lo             (cfg_lo),
    .cfg_hi             (cfg_hi),
    .cfg_alpha          (cfg_alpha),
    .cfg_n              (cfg_n),
    .cfg_last_prb       (cfg_last_prb),
    .cfg_regen_enable   (cfg_regen_enable),
    .clr_drop_count     (clr_drop_count),
    .drop_count         (drop_count),
    .avg_clearing       (avg_clearing),
    .thresholds         (thresholds),
    .weights            (weights),
    .shape_req          (shape_req),
    .shape_write        (shape_write),
    .shape_addr         (shape_addr),
    .shape_wdata        (shape_wdata),
    .shape_ack          (shape_ack),
    .shape_rdata        (shape_rdata),
    .direct_req         (direct_req),
    .direct_coef        (direct_coef),
    .direct_tap         (direct_tap),
    .direct_setting     (direct_setting),
    .direct_invert      (direct_invert),
    .direct_commit      (direct_commit),
    .direct_ack         (direct_ack),
    .clr_regen_count    (clr_regen_count),
    .regen_running      (regen_running),
    .level              (level),
    .level_peak_lower   (level_peak_lower),
    .level_peak_upper   (level_peak_upper),
    .regen_count        (regen_count),
    .regen_cycles       (regen_cycles)
  );

endmodule
