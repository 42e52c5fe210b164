// Coefficient regenerator, shape memory and the write channel into the core.
module myna_regen #(
  parameter SLICES = 8
) (
  input  wire         clk_div2,
  input  wire         scan_en,
  input  wire         arst_n,
  input  wire         srst,

  // AVERAGER
  input  wire         trigger_toggle,
  input  wire [31:0]  peak_lower,
  input  wire [31:0]  peak_upper,

  // REGISTERS
  input  wire [95:0]  thresholds,       // THRESH2, THRESH1, THRESH0
  input  wire [383:0] weights,          // weight j of level r at bit 96r + 12j
  input  wire         shape_req,
  input  wire         shape_write,
  input  wire [7:0]   shape_addr,
  input  wire [63:0]  shape_wdata,
  output wire         shape_ack,
  output wire [63:0]  shape_rdata,
  input  wire         direct_req,
  input  wire [19:0]  direct_coef,
  input  wire [5:0]   direct_tap,
  input  wire [1:0]   direct_setting,
  input  wire         direct_invert,    // invert the parity bit
  input  wire         direct_commit,    // marker only, no data
  output reg          direct_ack,
  input  wire         clr_regen_count,
  output reg          regen_running,
  output reg  [1:0]   level,
  output reg  [31:0]  level_peak_lower,
  output reg  [31:0]  level_peak_upper,
  output reg  [15:0]  regen_count,
  output reg  [15:0]  regen_cycles,

  // WRITE CHANNEL
  input  wire         wr_full,
  input  wire         st_shadow_complete,
  output reg          wr_valid,
  output reg  [5:0]   wr_tap,
  output reg  [1:0]   wr_setting,
  output reg  [20:0]  wr_word,
  output reg          wr_data,
  output reg          wr_last,
  output reg          div2_in_reset
);

  localparam       TAPS       = 8 * SLICES;
  localparam [2:0] LAST_GROUP = SLICES[2:0] - 3'd1;

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] SELECT  = 3'd1;
  localparam [2:0] WEIGHTS = 3'd2;
  localparam [2:0] SUMS    = 3'd3;
  localparam [2:0] WAIT    = 3'd4;

  // TRIGGER
  reg trigger_seen;
  wire trigger_flip;

  assign trigger_flip = trigger_toggle ^ trigger_seen;

  // The copy follows the toggle in every cycle, lone reset included, so a
  // trigger that falls into a clk_div2 reset is dropped and none appears after it.
  always @(posedge clk_div2 or negedge arst_n) begin
    if (!arst_n) begin
      trigger_seen <= 1'b0;
    end else begin
      trigger_seen <= trigger_toggle;
    end
  end

  // CONTROL
  reg  [2:0] state;
  reg  [2:0] state_next;
  reg        start_pending;
  reg        shape_phase;
  wire       shape_start;
  wire       begin_select;
  wire       start_pending_next;
  wire       writer_issue;
  wire       writer_last;
  wire       writer_last_of_group;
  wire       direct_issue;
  wire       direct_drop;

  // A shape access that has begun finishes before a regeneration starts.
  assign shape_start        = (state == IDLE) & ~start_pending & shape_req & ~shape_phase;
  assign begin_select       = (trigger_flip | start_pending) & ~shape_start & ~shape_phase;
  assign start_pending_next = (trigger_flip | start_pending) & ~begin_select;

  always @* begin
    state_next = state;
    if (begin_select) begin
      state_next = SELECT;
    end else begin
      case (state)
        SELECT:  state_next = WEIGHTS;
        WEIGHTS: state_next = SUMS;
        SUMS:    state_next = (writer_issue & writer_last) ? WAIT : SUMS;
        WAIT:    state_next = st_shadow_complete ? IDLE : WAIT;
        default: state_next = IDLE;
      endcase
    end
  end

  always @(posedge clk_div2 or negedge arst_n) begin
    if (!arst_n) begin
      state         <= IDLE;
      start_pending <= 1'b0;
      shape_phase   <= 1'b0;
      regen_running <= 1'b0;
      div2_in_reset <= 1'b1;
    end else if (srst) begin
      state         <= IDLE;
      start_pending <= 1'b0;
      shape_phase   <= 1'b0;
      regen_running <= 1'b0;
      div2_in_reset <= 1'b1;
    end else begin
      state         <= state_next;
      start_pending <= start_pending_next;
      shape_phase   <= shape_start;
      regen_running <= (state_next != IDLE) | start_pending_next;
      div2_in_reset <= 1'b0;
    end
  end

  // STATUS COUNTERS
  reg  [15:0] cycle_count;
  wire [15:0] cycle_count_inc;
  wire        regen_done;

  assign cycle_count_inc = (cycle_count == 16'hFFFF) ? cycle_count : cycle_count + 16'd1;
  assign regen_done      = (state == WAIT) & st_shadow_complete & ~begin_select;

  always @(posedge clk_div2 or negedge arst_n) begin
    if (!arst_n) begin
      cycle_count  <= 16'd0;
      regen_cycles <= 16'd0;
      regen_count  <= 16'd0;
    end else if (srst) begin
      cycle_count  <= 16'd0;
      regen_cycles <= 16'd0;
      regen_count  <= 16'd0;
    end else begin
      if (trigger_flip) begin
        cycle_count <= 16'd0;
      end else if (regen_running) begin
        cycle_count <= cycle_count_inc;
      end

      if (regen_done) begin
        regen_cycles <= cycle_count_inc;
      end

      if (clr_regen_count) begin
        regen_count <= 16'd0;
      end else if (regen_done && regen_count != 16'hFFFF) begin
        regen_count <= regen_count + 16'd1;
      end
    end
  end

  // CLOCK GATE
  wire clk_gated;

  myna_clk_gate u_clk_gate (
    .clk         (clk_div2),
    .enable      ((state != IDLE) | srst | ~arst_n),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // LEVEL SELECT
  wire [31:0] peak_max;
  wire [1:0]  level_next;

  assign peak_max   = (peak_lower > peak_upper) ? peak_lower : peak_upper;
  assign level_next = {1'b0, peak_max > thresholds[31:0]}
                    + {1'b0, peak_max > thresholds[63:32]}
                    + {1'b0, peak_max > thresholds[95:64]};

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      level            <= 2'd0;
      level_peak_lower <= 32'd0;
      level_peak_upper <= 32'd0;
    end else if (srst) begin
      level            <= 2'd0;
      level_peak_lower <= 32'd0;
      level_peak_upper <= 32'd0;
    end else if (state == SELECT) begin
      level            <= level_next;
      level_peak_lower <= peak_lower;
      level_peak_upper <= peak_upper;
    end
  end

  reg [95:0] weight_row;

  always @(posedge clk_gated) begin
    if (state == WEIGHTS) begin
      weight_row <= weights[96 * level +: 96];
    end
  end

  // SHAPE READS
  reg  [1:0] read_setting;
  reg  [2:0] read_group;
  reg  [2:0] read_shape;
  reg        read_done;
  reg  [1:0] groups_reserved;   // groups read and not yet fully written, at most two
  wire       read_issue;
  wire       read_group_last;
  wire       group_start;
  wire       group_written;

  assign read_issue      = (state == SUMS) & ~read_done & ((read_shape != 3'd0) | (groups_reserved != 2'd2));
  assign read_group_last = (read_group == LAST_GROUP);
  assign group_start     = read_issue & (read_shape == 3'd0);
  assign group_written   = writer_issue & writer_last_of_group;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      read_setting    <= 2'd0;
      read_group      <= 3'd0;
      read_shape      <= 3'd0;
      read_done       <= 1'b0;
      groups_reserved <= 2'd0;
    end else if (srst || state == SELECT) begin
      read_setting    <= 2'd0;
      read_group      <= 3'd0;
      read_shape      <= 3'd0;
      read_done       <= 1'b0;
      groups_reserved <= 2'd0;
    end else begin
      if (read_issue) begin
        read_shape <= read_shape + 3'd1;
        if (read_shape == 3'd7) begin
          read_group <= read_group_last ? 3'd0 : read_group + 3'd1;
          if (read_group_last) begin
            read_setting <= read_setting + 2'd1;
            read_done    <= (read_setting == 2'd3);
          end
        end
      end

      if (group_start && !group_written) begin
        groups_reserved <= groups_reserved + 2'd1;
      end else if (group_written && !group_start) begin
        groups_reserved <= groups_reserved - 2'd1;
      end
    end
  end

  // SHAPE MEMORY
  wire [63:0] shape_word;

  myna_shape_ram u_shape_ram (
    .clk        (clk_div2),
    .enable     (read_issue | shape_start),
    .write      (shape_start & shape_write),
    .address    (shape_start ? shape_addr : {read_setting, read_shape, read_group}),
    .write_data (shape_wdata),
    .read_data  (shape_word)
  );

  // The read data is taken by the registers in the cycle of shape_ack.
  assign shape_ack   = shape_phase;
  assign shape_rdata = shape_word;

  // MULTIPLY
  reg        s1_valid;
  reg        s1_first;
  reg        s1_last;
  reg  [2:0] s1_shape;
  reg  [1:0] s1_setting;
  reg  [2:0] s1_group;
  reg        s2_valid;
  reg        s2_first;
  reg        s2_last;
  reg  [1:0] s2_setting;
  reg  [2:0] s2_group;
  reg        s3_valid;
  reg  [1:0] s3_setting;
  reg  [2:0] s3_group;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (srst || state == SELECT) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= read_issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid & s2_last;
    end
  end

  always @(posedge clk_gated) begin
    s1_first   <= (read_shape == 3'd0);
    s1_last    <= (read_shape == 3'd7);
    s1_shape   <= read_shape;
    s1_setting <= read_setting;
    s1_group   <= read_group;
    s2_first   <= s1_first;
    s2_last    <= s1_last;
    s2_setting <= s1_setting;
    s2_group   <= s1_group;
    s3_setting <= s2_setting;
    s3_group   <= s2_group;
  end

  wire signed [11:0] weight;
  reg  signed [27:0] product [0:3];
  reg  signed [31:0] sum [0:3];

  assign weight = weight_row[12 * s1_shape +: 12];

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_lane
      wire signed [15:0] shape_tap;

      assign shape_tap = shape_word[16 * q +: 16];

      always @(posedge clk_gated) begin
        if (s1_valid) begin
          product[q] <= weight * shape_tap;
        end
      end

      always @(posedge clk_gated) begin
        if (s2_valid) begin
          sum[q] <= s2_first ? {{4{product[q][27]}}, product[q]} : sum[q] + {{4{product[q][27]}}, product[q]};
        end
      end
    end
  endgenerate

  // ROUNDING
  // Takes bits 31:6 of the sum, since adding 64 and shifting by 7 needs no
  // lower bit. The sum of eight products fits in 31 bits, so nothing wraps.
  function [19:0] round_sat20;
    input [25:0] value;
    reg   [24:0] shifted;
    begin
      shifted = value[25:1] + {24'd0, value[0]};
      if (!shifted[24] && shifted[23:19] != 5'b00000) begin
        round_sat20 = 20'h7FFFF;
      end else if (shifted[24] && shifted[23:19] != 5'b11111) begin
        round_sat20 = 20'h80000;
      end else begin
        round_sat20 = shifted[19:0];
      end
    end
  endfunction

  // RESULT BUFFER
  reg        entry_valid [0:1];
  reg [1:0]  entry_setting [0:1];
  reg [2:0]  entry_group [0:1];
  reg [79:0] entry_coef [0:1];
  reg        push_ptr;
  reg        pop_ptr;
  reg [2:0]  write_index;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      push_ptr       <= 1'b0;
      pop_ptr        <= 1'b0;
      write_index    <= 3'd0;
    end else if (srst || state == SELECT) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      push_ptr       <= 1'b0;
      pop_ptr        <= 1'b0;
      write_index    <= 3'd0;
    end else begin
      if (s3_valid) begin
        entry_valid[push_ptr] <= 1'b1;
        push_ptr              <= ~push_ptr;
      end

      if (writer_issue) begin
        write_index <= write_index + 3'd1;
        if (writer_last_of_group) begin
          entry_valid[pop_ptr] <= 1'b0;
          pop_ptr              <= ~pop_ptr;
        end
      end
    end
  end

  always @(posedge clk_gated) begin
    if (s3_valid) begin
      entry_setting[push_ptr] <= s3_setting;
      entry_group[push_ptr]   <= s3_group;
      entry_coef[push_ptr]    <= {round_sat20(sum[3][31:6]), round_sat20(sum[2][31:6]), round_sat20(sum[1][31:6]), round_sat20(sum[0][31:6])};
    end
  end

  // WRITE CHANNEL
  // Each coefficient goes to tap t and to its mirror T-1-t, in that order.
  wire [1:0]  head_setting;
  wire [2:0]  head_group;
  wire [19:0] head_coef;
  wire [5:0]  head_tap;
  wire [5:0]  regen_tap;

  assign head_setting         = entry_setting[pop_ptr];
  assign head_group           = entry_group[pop_ptr];
  assign head_coef            = entry_coef[pop_ptr][20 * write_index[2:1] +: 20];
  assign head_tap             = {1'b0, head_group, write_index[2:1]};
  assign regen_tap            = write_index[0] ? (TAPS - 1 - head_tap) : head_tap;
  assign writer_issue         = (state == SUMS) & entry_valid[pop_ptr] & ~wr_full;
  assign writer_last_of_group = (write_index == 3'd7);
  assign writer_last          = writer_last_of_group & (head_setting == 2'd3) & (head_group == LAST_GROUP);

  // Direct writes wait while a regeneration runs or is about to start.
  // A data write to a tap of T or above is acknowledged and dropped.
  wire direct_go;

  assign direct_go     = (state == IDLE) & ~start_pending & direct_req & ~direct_ack;
  assign direct_drop   = direct_go & ~direct_commit & (direct_tap >= TAPS);
  assign direct_issue  = direct_go & ~direct_drop & ~wr_full;

  always @(posedge clk_div2 or negedge arst_n) begin
    if (!arst_n) begin
      wr_valid   <= 1'b0;
      direct_ack <= 1'b0;
    end else if (srst) begin
      wr_valid   <= 1'b0;
      direct_ack <= 1'b0;
    end else begin
      wr_valid   <= writer_issue | direct_issue;
      direct_ack <= direct_issue | direct_drop;
    end
  end

  always @(posedge clk_div2) begin
    if (writer_issue) begin
      wr_tap     <= regen_tap;
      wr_setting <= head_setting;
      wr_word    <= {^head_coef, head_coef};
      wr_data    <= 1'b1;
      wr_last    <= writer_last;
    end else if (direct_issue) begin
      wr_tap     <= direct_tap;
      wr_setting <= direct_setting;
      wr_word    <= {^direct_coef ^ direct_invert, direct_coef};
      wr_data    <= ~direct_commit;
      wr_last    <= direct_commit;
    end
  end

endmodule
