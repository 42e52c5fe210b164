// Slot timing, active and shadow coefficient banks, and the core side of the write channel.
module myna_coef_bank #(
  parameter SLICES = 8
) (
  input  wire              clk,
  input  wire              arst_n,
  input  wire [1:0]        phase,

  // SLOT TIMING PORT
  input  wire              slot_start,
  input  wire              slot_dl,
  output wire              slot_captured,

  // CONFIGURATION FROM THE REGISTERS
  input  wire [1:0]        cfg_setting,
  input  wire [4:0]        cfg_out_shift,
  input  wire              cfg_swap_enable,
  input  wire              regen_running,
  input  wire              div2_in_reset,
  input  wire              clr_skip_count,

  // WRITE CHANNEL
  input  wire              wr_valid,
  input  wire [5:0]        wr_tap,
  input  wire [1:0]        wr_setting,
  input  wire [20:0]       wr_word,
  input  wire              wr_data,
  input  wire              wr_last,
  output reg               wr_full,

  // WRITES TO THE SLICES
  input  wire [1:0]        bank_busy,
  output reg               write_valid,
  output wire [2:0]        write_slice,
  output wire [5:0]        write_address,
  output reg  [20:0]       write_word,
  input  wire [SLICES-1:0] write_pending,

  // REGENERATION EVENTS
  input  wire              trigger_toggle,
  output reg               period_pending,
  output reg               slot_toggle,

  // CURRENT CONFIGURATION
  output reg               active_bank,
  output reg               coef_valid,
  output reg  [1:0]        setting,
  output reg  [4:0]        out_shift,

  // STATUS
  output reg               shadow_complete,
  output reg  [15:0]       skip_count
);

  localparam integer LAST_SLICE = SLICES - 1;
  localparam [2:0]   TOP_SLICE  = LAST_SLICE[2:0];

  reg        slot_start_q;
  reg        slot_dl_q;
  reg        slot_dl_previous;
  reg        trigger_seen;

  reg        hold_valid;
  reg        hold_data;
  reg        hold_last;
  reg [5:0]  hold_tap;
  reg [1:0]  hold_setting;
  reg [20:0] hold_word;

  reg        write_bank;
  reg [1:0]  write_setting;
  reg [5:0]  write_tap;
  reg        last_pending;

  wire take;
  wire take_data;
  wire tap_exists;
  wire drain;
  wire channel_idle;
  wire swap_allowed;
  wire swap;
  wire skip;
  wire period_end;
  wire hold_valid_next;
  wire hold_data_next;

  // SLOT TIMING PORT
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      slot_start_q     <= 1'b0;
      slot_dl_q        <= 1'b0;
      slot_dl_previous <= 1'b0;
    end else begin
      slot_start_q     <= slot_start;
      slot_dl_q        <= slot_dl;
      slot_dl_previous <= slot_dl_q;
    end
  end

  assign slot_captured = slot_start_q;

  // DOWNLINK PERIOD END
  // slot_dl changes together with slot_start, so the value of the cycle
  // before decides whether a slot boundary ends a downlink period.
  assign period_end = slot_dl_previous && (!slot_dl_q || slot_start_q);

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      trigger_seen <= 1'b0;
    end else begin
      trigger_seen <= trigger_toggle;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      period_pending <= 1'b0;
    end else if (period_end) begin
      period_pending <= 1'b1;
    end else if (trigger_toggle != trigger_seen) begin
      period_pending <= 1'b0;
    end
  end

  // The averager samples the toggle on clk_div4. A zero-delay simulation
  // gives clk_div4 registers the new value of a core register that changes
  // at a common edge, where the silicon gives the old one, so the toggle
  // changes only at core edges that are not clk_div4 edges. A boundary
  // captured in the last core cycle of a clk_div4 cycle waits one cycle.
  reg slot_waiting;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      slot_toggle  <= 1'b0;
      slot_waiting <= 1'b0;
    end else if (phase == 2'd3) begin
      slot_waiting <= slot_waiting | slot_start_q;
    end else begin
      slot_toggle  <= slot_toggle ^ (slot_start_q | slot_waiting);
      slot_waiting <= 1'b0;
    end
  end

  // WRITE CHANNEL
  // Taps of T or above do not exist, so such a write carries no data.
  generate
    if (SLICES < 8) begin : g_short
      assign tap_exists = (wr_tap[5:3] <= TOP_SLICE);
    end else begin : g_full
      assign tap_exists = 1'b1;
    end
  endgenerate

  // A write is taken in the first core cycle of its clk_div2 cycle. It waits
  // in the holding register only while an output still reads the shadow bank.
  assign take      = wr_valid && !phase[0] && !div2_in_reset;
  assign take_data = wr_data && tap_exists;
  assign drain     = hold_valid && (!hold_data || !bank_busy[!active_bank]);

  assign hold_valid_next = take || (hold_valid && !drain && !div2_in_reset);
  assign hold_data_next  = take ? take_data : hold_data;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      hold_valid <= 1'b0;
      hold_data  <= 1'b0;
      hold_last  <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      if (take) begin
        hold_data <= take_data;
        hold_last <= wr_last;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      hold_tap     <= wr_tap;
      hold_setting <= wr_setting;
      hold_word    <= wr_word;
    end
  end

  // The shadow bank only becomes less busy while a write waits, so a write
  // that can drain now is reported free to the clk_div2 side at once.
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= hold_valid_next && hold_data_next && bank_busy[!active_bank];
    end
  end

  // WRITE REGISTER TO THE SLICES
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= drain && hold_data;
    end
  end

  always @(posedge clk) begin
    if (drain) begin
      write_bank    <= !active_bank;
      write_setting <= hold_setting;
      write_tap     <= hold_tap;
      write_word    <= hold_word;
    end
  end

  assign write_slice   = write_tap[5:3];
  assign write_address = {write_bank, write_setting, write_tap[2:0]};

  // SHADOW COMPLETE
  assign channel_idle = !take && !hold_valid && !write_valid && !(|write_pending);

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      last_pending <= 1'b0;
    end else if (swap || (take && take_data && !wr_last)) begin
      last_pending <= 1'b0;
    end else if (drain && hold_last) begin
      last_pending <= 1'b1;
    end else if (channel_idle) begin
      last_pending <= 1'b0;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      shadow_complete <= 1'b0;
    end else if (swap || (take && take_data)) begin
      shadow_complete <= 1'b0;
    end else if (last_pending && channel_idle) begin
      shadow_complete <= 1'b1;
    end
  end

  // BANK SWAP
  assign swap_allowed = cfg_swap_enable && shadow_complete && !regen_running && channel_idle;
  assign swap         = slot_start_q && swap_allowed;
  assign skip         = slot_start_q && !swap_allowed;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      active_bank <= 1'b0;
      coef_valid  <= 1'b0;
    end else if (swap) begin
      active_bank <= !active_bank;
      coef_valid  <= 1'b1;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      skip_count <= 16'd0;
    end else if (clr_skip_count) begin
      skip_count <= 16'd0;
    end else if (skip && (skip_count != 16'hFFFF)) begin
      skip_count <= skip_count + 16'd1;
    end
  end

  // CONFIGURATION COPIES
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      setting   <= 2'd0;
      out_shift <= 5'd19;
    end else if (slot_start_q) begin
      setting   <= cfg_setting;
      out_shift <= cfg_out_shift;
    end
  end

endmodule
