// Leakage report port and per-PRB running average of both guard edges.
module myna_leak_avg (
  input  wire        clk_div4,
  input  wire        scan_en,
  input  wire        arst_n,
  input  wire        srst,

  // REPORT PORT
  input  wire        leak_valid,
  input  wire [23:0] leak_power,
  input  wire [8:0]  leak_prb,

  // CORE
  input  wire        period_pending,
  input  wire        slot_toggle,

  // REGISTERS
  input  wire [8:0]  cfg_lo,
  input  wire [8:0]  cfg_hi,
  input  wire [3:0]  cfg_alpha,
  input  wire [7:0]  cfg_n,
  input  wire [8:0]  cfg_last_prb,
  input  wire        cfg_regen_enable,
  input  wire        clr_drop_count,
  output reg  [15:0] drop_count,
  output wire        avg_clearing,

  // REGENERATOR
  output reg  [31:0] peak_lower,
  output reg  [31:0] peak_upper,
  output reg         trigger_toggle
);

  // PORT REGISTERS
  reg        report_valid;
  reg [23:0] report_power;
  reg [8:0]  report_prb;

  always @(posedge clk_div4 or negedge arst_n) begin
    if (!arst_n) begin
      report_valid <= 1'b0;
    end else if (srst) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= leak_valid;
    end
  end

  always @(posedge clk_div4) begin
    report_power <= leak_power;
    report_prb   <= leak_prb;
  end

  // SLOT BOUNDARY
  // The copy follows the toggle in every cycle, lone reset included, so the
  // reset never makes a slot boundary appear.
  reg  slot_seen;
  wire slot_flip;

  assign slot_flip = slot_toggle ^ slot_seen;

  always @(posedge clk_div4 or negedge arst_n) begin
    if (!arst_n) begin
      slot_seen <= 1'b0;
    end else begin
      slot_seen <= slot_toggle;
    end
  end

  // ACCEPT AND DROP
  reg  clearing;
  reg  s1_valid;
  wire accept;
  wire drop;

  // One report every two cycles, because each update takes the single SRAM
  // port for a read and then a write.
  assign accept = report_valid & ~clearing & ~s1_valid;
  assign drop   = report_valid & (clearing | s1_valid);

  always @(posedge clk_div4 or negedge arst_n) begin
    if (!arst_n) begin
      drop_count <= 16'd0;
    end else if (clr_drop_count) begin
      drop_count <= 16'd0;
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // CLOCK GATE
  wire clk_gated;

  myna_clk_gate u_clk_gate (
    .clk         (clk_div4),
    .enable      (~arst_n | srst | clearing | report_valid | s1_valid | slot_flip),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // CONFIGURATION COPY
  reg [8:0] lo;
  reg [8:0] hi;
  reg [3:0] alpha;
  reg [7:0] edge_width;
  reg [8:0] last_prb;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      lo         <= 9'd100;
      hi         <= 9'd171;
      alpha      <= 4'd4;
      edge_width <= 8'd8;
      last_prb   <= 9'd272;
    end else if (clearing || slot_flip) begin
      lo         <= cfg_lo;
      hi         <= cfg_hi;
      alpha      <= cfg_alpha;
      edge_width <= cfg_n;
      last_prb   <= cfg_last_prb;
    end
  end

  // POST-RESET CLEAR
  reg [7:0] clear_address;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (srst) begin
      clearing      <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clearing      <= (clear_address != 8'd255);
      clear_address <= clear_address + 8'd1;
    end
  end

  assign avg_clearing = clearing;

  // PLACEMENT
  wire       below;
  wire       above;
  wire [8:0] distance;
  wire       update;

  assign below    = (report_prb < lo);
  assign above    = ~below & (report_prb > hi);
  assign distance = below ? (lo - 9'd1 - report_prb) : (report_prb - hi - 9'd1);
  assign update   = accept & (below | above) & ~distance[8];

  reg        s1_update;
  reg        s1_upper;
  reg        s1_near;
  reg        s1_last;
  reg [7:0]  s1_address;
  reg [23:0] s1_power;
  reg [3:0]  s1_alpha;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      s1_valid  <= 1'b0;
      s1_update <= 1'b0;
    end else if (srst) begin
      s1_valid  <= 1'b0;
      s1_update <= 1'b0;
    end else begin
      s1_valid  <= accept;
      s1_update <= update;
    end
  end

  always @(posedge clk_gated) begin
    s1_upper   <= above;
    s1_near    <= (distance < {1'b0, edge_width});
    s1_last    <= (report_prb == last_prb);
    s1_address <= distance[7:0];
    s1_power   <= report_power;
    s1_alpha   <= alpha;
  end

  // AVERAGE MEMORIES
  wire [31:0] lower_word;
  wire [31:0] upper_word;
  wire [31:0] average;
  wire [31:0] average_next;
  wire        write_lower;
  wire        write_upper;
  wire        read_lower;
  wire        read_upper;

  assign read_lower  = update & ~above;
  assign read_upper  = update & above;
  assign write_lower = s1_update & ~s1_upper;
  assign write_upper = s1_update & s1_upper;

  myna_avg_ram u_ram_lower (
    .clk        (clk_div4),
    .enable     (clearing | read_lower | write_lower),
    .write      (clearing | write_lower),
    .address    (clearing ? clear_address : (write_lower ? s1_address : distance[7:0])),
    .write_data (clearing ? 32'd0 : average_next),
    .read_data  (lower_word)
  );

  myna_avg_ram u_ram_upper (
    .clk        (clk_div4),
    .enable     (clearing | read_upper | write_upper),
    .write      (clearing | write_upper),
    .address    (clearing ? clear_address : (write_upper ? s1_address : distance[7:0])),
    .write_data (clearing ? 32'd0 : average_next),
    .read_data  (upper_word)
  );

  // AVERAGE UPDATE
  wire signed [32:0] difference;
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [32:0] step;              // bit 32 drops out, the new average is within 32 bits
  /* verilator lint_on UNUSEDSIGNAL */

  assign average      = s1_upper ? upper_word : lower_word;
  assign difference   = $signed({1'b0, s1_power, 8'd0}) - $signed({1'b0, average});
  assign step         = difference >>> s1_alpha;
  assign average_next = average + step[31:0];

  // PEAKS AND TRIGGER
  reg  [31:0] run_peak_lower;
  reg  [31:0] run_peak_upper;
  wire [31:0] new_peak_lower;
  wire [31:0] new_peak_upper;
  wire        trigger;

  assign new_peak_lower = (write_lower && s1_near && average_next > run_peak_lower) ? average_next : run_peak_lower;
  assign new_peak_upper = (write_upper && s1_near && average_next > run_peak_upper) ? average_next : run_peak_upper;
  assign trigger        = s1_valid & s1_last & period_pending & cfg_regen_enable & ~srst;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      run_peak_lower <= 32'd0;
      run_peak_upper <= 32'd0;
    end else if (srst || trigger) begin
      run_peak_lower <= 32'd0;
      run_peak_upper <= 32'd0;
    end else if (s1_valid) begin
      run_peak_lower <= new_peak_lower;
      run_peak_upper <= new_peak_upper;
    end
  end

  always @(posedge clk_gated) begin
    if (trigger) begin
      peak_lower <= new_peak_lower;
      peak_upper <= new_peak_upper;
    end
  end

  // Cleared only by the block reset, because the core and the regenerator
  // keep their own copies of it.
  always @(posedge clk_div4 or negedge arst_n) begin
    if (!arst_n) begin
      trigger_toggle <= 1'b0;
    end else if (trigger) begin
      trigger_toggle <= ~trigger_toggle;
    end
  end

endmodule
