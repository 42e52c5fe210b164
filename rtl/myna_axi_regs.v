// AXI4-Lite slave and register map.
module myna_axi_regs #(
  parameter SLICES = 8
) (
  input  wire         clk_div2,
  input  wire         scan_en,
  input  wire         arst_n,
  input  wire         srst,

  // AXI4-LITE
  input  wire         s_axi_awvalid,
  output reg          s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  s_axi_awaddr,     // bits 1:0 are ignored
  input  wire         s_axi_wvalid,
  output reg          s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output reg          s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output reg          s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          s_axi_rvalid,
  input  wire         s_axi_rready,
  output reg  [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,

  // CORE
  output reg  [1:0]   cfg_setting,
  output reg  [4:0]   cfg_out_shift,
  output reg          cfg_swap_enable,
  output reg          clr_overrun,
  output reg          clr_phase_error,
  output reg  [7:0]   clr_parity,
  output reg          clr_skip_count,
  input  wire         st_active_bank,
  input  wire         st_shadow_complete,
  input  wire         st_coef_valid,
  input  wire         st_overrun,
  input  wire         st_phase_error,
  input  wire [7:0]   st_parity,
  input  wire [15:0]  st_skip_count,

  // AVERAGER
  output reg  [8:0]   cfg_lo,
  output reg  [8:0]   cfg_hi,
  output reg  [3:0]   cfg_alpha,
  output reg  [7:0]   cfg_n,
  output reg  [8:0]   cfg_last_prb,
  output reg          cfg_regen_enable,
  output reg          clr_drop_count,
  input  wire [15:0]  drop_count,
  input  wire         avg_clearing,

  // REGENERATOR
  output wire [95:0]  thresholds,
  output wire [383:0] weights,
  output reg          shape_req,
  output reg          shape_write,
  output reg  [7:0]   shape_addr,
  output wire [63:0]  shape_wdata,
  input  wire         shape_ack,
  input  wire [63:0]  shape_rdata,
  output reg          direct_req,
  output reg  [19:0]  direct_coef,
  output reg  [5:0]   direct_tap,
  output reg  [1:0]   direct_setting,
  output reg          direct_invert,
  output reg          direct_commit,
  input  wire         direct_ack,
  output reg          clr_regen_count,
  input  wire         regen_running,
  input  wire [1:0]   level,
  input  wire [31:0]  level_peak_lower,
  input  wire [31:0]  level_peak_upper,
  input  wire [15:0]  regen_count,
  input  wire [15:0]  regen_cycles
);

  // REGISTER OFFSETS
  // Word addresses, byte offset divided by four.
  localparam [9:0] ADDR_ID           = 10'h000;
  localparam [9:0] ADDR_BUILD        = 10'h001;
  localparam [9:0] ADDR_CTRL         = 10'h002;
  localparam [9:0] ADDR_SETTING      = 10'h004;
  localparam [9:0] ADDR_OUT_SHIFT    = 10'h005;
  localparam [9:0] ADDR_SUBBAND      = 10'h006;
  localparam [9:0] ADDR_AVG_CFG      = 10'h007;
  localparam [9:0] ADDR_LAST_PRB     = 10'h008;
  localparam [9:0] ADDR_THRESH0      = 10'h009;
  localparam [9:0] ADDR_THRESH1      = 10'h00A;
  localparam [9:0] ADDR_THRESH2      = 10'h00B;
  localparam [9:0] ADDR_WEIGHT_FIRST = 10'h010;  // 32 words up to 0x0BC
  localparam [9:0] ADDR_WEIGHT_LAST  = 10'h02F;
  localparam [9:0] ADDR_DIRECT_WR    = 10'h030;
  localparam [9:0] ADDR_SHAPE_ADDR   = 10'h034;
  localparam [9:0] ADDR_SHAPE_WDATA0 = 10'h035;
  localparam [9:0] ADDR_SHAPE_WDATA1 = 10'h036;
  localparam [9:0] ADDR_SHAPE_CMD    = 10'h037;
  localparam [9:0] ADDR_SHAPE_RDATA0 = 10'h038;
  localparam [9:0] ADDR_SHAPE_RDATA1 = 10'h039;
  localparam [9:0] ADDR_STATUS       = 10'h040;
  localparam [9:0] ADDR_DROP_COUNT   = 10'h041;
  localparam [9:0] ADDR_SKIP_COUNT   = 10'h042;
  localparam [9:0] ADDR_REGEN_COUNT  = 10'h043;
  localparam [9:0] ADDR_REGEN_CYCLES = 10'h044;
  localparam [9:0] ADDR_PEAK_LOWER   = 10'h045;
  localparam [9:0] ADDR_PEAK_UPPER   = 10'h046;

  localparam [31:0] ID_VALUE    = 32'h4D47_0100;
  localparam [7:0]  TAPS        = 8 * SLICES;
  localparam [3:0]  SLICE_COUNT = SLICES;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // HANDSHAKE
  localparam [2:0] IDLE         = 3'd0;
  localparam [2:0] WRITE_ACCEPT = 3'd1;
  localparam [2:0] WRITE_EXEC   = 3'd2;
  localparam [2:0] WRITE_WAIT   = 3'd3;
  localparam [2:0] WRITE_RESP   = 3'd4;
  localparam [2:0] READ_ACCEPT  = 3'd5;
  localparam [2:0] READ_DATA    = 3'd6;
  localparam [2:0] READ_RESP    = 3'd7;

  reg  [2:0]  state;
  reg  [9:0]  address;
  reg  [31:0] wdata;
  reg  [3:0]  wstrb;
  wire        write_exec;
  wire        full_word;
  wire        shape_command;
  wire        direct_command;
  wire        command_done;

  assign write_exec     = (state == WRITE_EXEC);
  assign full_word      = (wstrb == 4'hF);
  assign shape_command  = (address == ADDR_SHAPE_CMD) & full_word & (wdata[0] | wdata[1]);
  assign direct_command = (address == ADDR_DIRECT_WR) & full_word;
  assign command_done   = (shape_req & shape_ack) | (direct_req & direct_ack);

  always @(posedge clk_div2 or negedge arst_n) begin
    if (!arst_n) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      shape_req     <= 1'b0;
      direct_req    <= 1'b0;
    end else if (srst) begin
      state         <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      shape_req     <= 1'b0;
      direct_req    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state         <= WRITE_ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
          end else if (s_axi_arvalid) begin
            state         <= READ_ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state         <= WRITE_EXEC;
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
        end
        WRITE_EXEC: begin
          if (shape_command) begin
            state     <= WRITE_WAIT;
            shape_req <= 1'b1;
          end else if (direct_command) begin
            state      <= WRITE_WAIT;
            direct_req <= 1'b1;
          end else begin
            state        <= WRITE_RESP;
            s_axi_bvalid <= 1'b1;
          end
        end
        WRITE_WAIT: begin
          if (command_done) begin
            state        <= WRITE_RESP;
            s_axi_bvalid <= 1'b1;
            shape_req    <= 1'b0;
            direct_req   <= 1'b0;
          end
        end
        WRITE_RESP: begin
          if (s_axi_bready) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          state         <= READ_DATA;
          s_axi_arready <= 1'b0;
        end
        READ_DATA: begin
          state        <= READ_RESP;
          s_axi_rvalid <= 1'b1;
        end
        default: begin
          if (s_axi_rready) begin
            state        <= IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // The master holds address and data until the ready cycle ends, so they
  // are taken at that edge and used from the register one cycle later.
  always @(posedge clk_div2) begin
    if (state == WRITE_ACCEPT) begin
      address <= s_axi_awaddr[11:2];
      wdata   <= s_axi_wdata;
      wstrb   <= s_axi_wstrb;
    end else if (state == READ_ACCEPT) begin
      address <= s_axi_araddr[11:2];
    end
  end

  // CLEAR PULSES
  reg clr_drop_first;

  always @(posedge clk_div2 or negedge arst_n) begin
    if (!arst_n) begin
      clr_overrun     <= 1'b0;
      clr_phase_error <= 1'b0;
      clr_parity      <= 8'd0;
      clr_skip_count  <= 1'b0;
      clr_regen_count <= 1'b0;
      clr_drop_first  <= 1'b0;
      clr_drop_count  <= 1'b0;
    end else if (srst) begin
      // A lone clk_div2 reset returns the counts and sticky bits kept in the
      // other domains to zero as well, so every clear is held while it lasts.
      clr_overrun     <= 1'b1;
      clr_phase_error <= 1'b1;
      clr_parity      <= 8'hFF;
      clr_skip_count  <= 1'b1;
      clr_regen_count <= 1'b1;
      clr_drop_first  <= 1'b1;
      clr_drop_count  <= 1'b1;
    end else begin
      clr_overrun     <= write_exec & (address == ADDR_STATUS) & wstrb[1] & wdata[8];
      clr_phase_error <= write_exec & (address == ADDR_STATUS) & wstrb[1] & wdata[9];
      clr_parity      <= {8{write_exec & (address == ADDR_STATUS) & wstrb[2]}} & wdata[23:16];
      clr_skip_count  <= write_exec & (address == ADDR_SKIP_COUNT);
      clr_regen_count <= write_exec & (address == ADDR_REGEN_COUNT);
      clr_drop_first  <= write_exec & (address == ADDR_DROP_COUNT);
      // Held for two cycles so that one clk_div4 edge sees it.
      clr_drop_count  <= clr_drop_first | (write_exec & (address == ADDR_DROP_COUNT));
    end
  end

  // CLOCK GATE
  wire clk_gated;
  wire shape_read_done;

  assign shape_read_done = shape_req & shape_ack & ~shape_write;

  myna_clk_gate u_clk_gate (
    .clk         (clk_div2),
    .enable      (~arst_n | srst | write_exec | shape_read_done),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // REGISTER BANK
  wire [31:0] byte_mask;

  assign byte_mask = {{8{wstrb[3]}}, {8{wstrb[2]}}, {8{wstrb[1]}}, {8{wstrb[0]}}};

  function [31:0] merge;
    input [31:0] old_value;
    input [31:0] new_value;
    input [31:0] mask;
    begin
      merge = (old_value & ~mask) | (new_value & mask);
    end
  endfunction

  reg  [31:0] thresh [0:2];
  reg  [11:0] weight [0:31];
  reg  [31:0] shape_wdata0;
  reg  [31:0] shape_wdata1;
  reg  [31:0] shape_rdata0;
  reg  [31:0] shape_rdata1;
  wire [31:0] ctrl_value;
  wire [31:0] subband_value;
  wire [31:0] avg_cfg_value;
  reg  [31:0] read_value;
  wire [31:0] merged;
  wire        weight_hit;
  wire [4:0]  weight_index;

  assign ctrl_value    = {30'd0, cfg_swap_enable, cfg_regen_enable};
  assign subband_value = {7'd0, cfg_hi, 7'd0, cfg_lo};
  assign avg_cfg_value = {16'd0, cfg_n, 4'd0, cfg_alpha};
  // A write keeps the bytes that its strobes leave out.
  assign merged        = merge(read_value, wdata, byte_mask);
  assign weight_hit    = (address >= ADDR_WEIGHT_FIRST) & (address <= ADDR_WEIGHT_LAST);
  assign weight_index  = address[4:0] ^ 5'h10;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      cfg_regen_enable <= 1'b1;
      cfg_swap_enable  <= 1'b1;
      cfg_setting      <= 2'd0;
      cfg_out_shift    <= 5'd19;
      cfg_lo           <= 9'd100;
      cfg_hi           <= 9'd171;
      cfg_alpha        <= 4'd4;
      cfg_n            <= 8'd8;
      cfg_last_prb     <= 9'd272;
      shape_addr       <= 8'd0;
      shape_wdata0     <= 32'd0;
      shape_wdata1     <= 32'd0;
      shape_rdata0     <= 32'd0;
      shape_rdata1     <= 32'd0;
    end else if (srst) begin
      cfg_regen_enable <= 1'b1;
      cfg_swap_enable  <= 1'b1;
      cfg_setting      <= 2'd0;
      cfg_out_shift    <= 5'd19;
      cfg_lo           <= 9'd100;
      cfg_hi           <= 9'd171;
      cfg_alpha        <= 4'd4;
      cfg_n            <= 8'd8;
      cfg_last_prb     <= 9'd272;
      shape_addr       <= 8'd0;
      shape_wdata0     <= 32'd0;
      shape_wdata1     <= 32'd0;
      shape_rdata0     <= 32'd0;
      shape_rdata1     <= 32'd0;
    end else begin
      if (write_exec) begin
        case (address)
          ADDR_CTRL: begin
            cfg_regen_enable <= merged[0];
            cfg_swap_enable  <= merged[1];
          end
          ADDR_SETTING: begin
            cfg_setting <= merged[1:0];
          end
          ADDR_OUT_SHIFT: begin
            cfg_out_shift <= merged[4:0];
          end
          ADDR_SUBBAND: begin
            cfg_lo <= merged[8:0];
            cfg_hi <= merged[24:16];
          end
          ADDR_AVG_CFG: begin
            cfg_alpha <= merged[3:0];
            cfg_n     <= merged[15:8];
          end
          ADDR_LAST_PRB: begin
            cfg_last_prb <= merged[8:0];
          end
          ADDR_SHAPE_ADDR: begin
            shape_addr <= merged[7:0];
          end
          ADDR_SHAPE_WDATA0: begin
            shape_wdata0 <= merged;
          end
          ADDR_SHAPE_WDATA1: begin
            shape_wdata1 <= merged;
          end
          default: begin
          end
        endcase
      end

      if (shape_read_done) begin
        shape_rdata0 <= shape_rdata[31:0];
        shape_rdata1 <= shape_rdata[63:32];
      end
    end
  end

  // Thresholds and weights have reset values like the rest of the map, so
  // they stay on the reset of the bank.
  integer index;

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      for (index = 0; index < 3; index = index + 1) begin
        thresh[index] <= 32'hFFFF_FFFF;
      end
      for (index = 0; index < 32; index = index + 1) begin
        weight[index] <= 12'd0;
      end
    end else if (srst) begin
      for (index = 0; index < 3; index = index + 1) begin
        thresh[index] <= 32'hFFFF_FFFF;
      end
      for (index = 0; index < 32; index = index + 1) begin
        weight[index] <= 12'd0;
      end
    end else if (write_exec) begin
      if (address == ADDR_THRESH0) begin
        thresh[0] <= merged;
      end
      if (address == ADDR_THRESH1) begin
        thresh[1] <= merged;
      end
      if (address == ADDR_THRESH2) begin
        thresh[2] <= merged;
      end
      if (weight_hit) begin
        weight[weight_index] <= merged[11:0];
      end
    end
  end

  // Held for the regenerator while the command waits.
  always @(posedge clk_gated) begin
    if (write_exec && direct_command) begin
      direct_coef    <= wdata[19:0];
      direct_tap     <= wdata[25:20];
      direct_setting <= wdata[27:26];
      direct_invert  <= wdata[30];
      direct_commit  <= wdata[31];
    end
  end

  always @(posedge clk_gated or negedge arst_n) begin
    if (!arst_n) begin
      shape_write <= 1'b0;
    end else if (srst) begin
      shape_write <= 1'b0;
    end else if (write_exec && shape_command) begin
      shape_write <= wdata[0];
    end
  end

  assign thresholds  = {thresh[2], thresh[1], thresh[0]};
  assign shape_wdata = {shape_wdata1, shape_wdata0};

  genvar slot;
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_weight
      assign weights[12 * slot +: 12] = weight[slot];
    end
  endgenerate

  // STATUS CAPTURE
  // Status from other clock domains is sampled here in every cycle.
  reg        active_bank_q;
  reg        shadow_complete_q;
  reg        coef_valid_q;
  reg        overrun_q;
  reg        phase_error_q;
  reg [7:0]  parity_q;
  reg [15:0] skip_count_q;
  reg [15:0] drop_count_q;
  reg        avg_clearing_q;

  always @(posedge clk_div2) begin
    active_bank_q     <= st_active_bank;
    shadow_complete_q <= st_shadow_complete;
    coef_valid_q      <= st_coef_valid;
    overrun_q         <= st_overrun;
    phase_error_q     <= st_phase_error;
    parity_q          <= st_parity;
    skip_count_q      <= st_skip_count;
    drop_count_q      <= drop_count;
    avg_clearing_q    <= avg_clearing;
  end

  // READ DATA
  always @* begin
    read_value = 32'd0;
    case (address)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_BUILD:        read_value = {16'd0, TAPS, 4'd0, SLICE_COUNT};
      ADDR_CTRL:         read_value = ctrl_value;
      ADDR_SETTING:      read_value = {30'd0, cfg_setting};
      ADDR_OUT_SHIFT:    read_value = {27'd0, cfg_out_shift};
      ADDR_SUBBAND:      read_value = subband_value;
      ADDR_AVG_CFG:      read_value = avg_cfg_value;
      ADDR_LAST_PRB:     read_value = {23'd0, cfg_last_prb};
      ADDR_THRESH0:      read_value = thresh[0];
      ADDR_THRESH1:      read_value = thresh[1];
      ADDR_THRESH2:      read_value = thresh[2];
      ADDR_SHAPE_ADDR:   read_value = {24'd0, shape_addr};
      ADDR_SHAPE_WDATA0: read_value = shape_wdata0;
      ADDR_SHAPE_WDATA1: read_value = shape_wdata1;
      ADDR_SHAPE_RDATA0: read_value = shape_rdata0;
      ADDR_SHAPE_RDATA1: read_value = shape_rdata1;
      ADDR_STATUS:       read_value = {8'd0, parity_q, 6'd0, phase_error_q, overrun_q, 1'b0, avg_clearing_q, level, regen_running, coef_valid_q, shadow_complete_q, active_bank_q};
      ADDR_DROP_COUNT:   read_value = {16'd0, drop_count_q};
      ADDR_SKIP_COUNT:   read_value = {16'd0, skip_count_q};
      ADDR_REGEN_COUNT:  read_value = {16'd0, regen_count};
      ADDR_REGEN_CYCLES: read_value = {16'd0, regen_cycles};
      ADDR_PEAK_LOWER:   read_value = level_peak_lower;
      ADDR_PEAK_UPPER:   read_value = level_peak_upper;
      default: begin
        if (weight_hit) begin
          read_value = {20'd0, weight[weight_index]};
        end
      end
    endcase
  end

  always @(posedge clk_div2 or negedge arst_n) begin
    if (!arst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (srst) begin
      s_axi_rdata <= 32'd0;
    end else if (state == READ_DATA) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
