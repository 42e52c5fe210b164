// Sample input port, pairing of samples into history words, and history writes.
module myna_smp_in (
  input  wire        clk,
  input  wire        arst_n,

  // SAMPLE PORT
  input  wire        smp_in_valid,
  input  wire [31:0] smp_in_data,

  // SLOT TIMING
  input  wire        slot_captured,

  // HISTORY WRITE PORT
  output wire        hist_write_a,
  output wire        hist_write_b,
  output wire [6:0]  hist_write_address,
  output wire [63:0] hist_write_data,

  // PAIRING EVENTS
  output reg         pair_start,
  output reg         pair_abandon,
  output reg         word_written,
  output reg  [7:0]  word_index,

  // STATUS
  input  wire        clear_overrun,
  output reg         overrun
);

  localparam [5:0] PAIR_TIMEOUT = 6'd48;
  localparam [3:0] MIN_SPACING  = 4'd8;

  reg        sample_valid;
  reg [31:0] sample_data;

  reg        slot_seen;
  reg [3:0]  spacing;
  reg        pair_open;
  reg [5:0]  pair_age;
  reg [31:0] first_sample;

  wire started;
  wire accept;
  wire too_soon;
  wire abandon;
  wire take_first;
  wire take_second;

  // PORT REGISTER
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_in_valid;
    end
  end

  always @(posedge clk) begin
    sample_data <= smp_in_data;
  end

  // ACCEPTANCE
  // A slot_start captured at the same edge as a sample is applied first, so
  // that sample already belongs to the new slot.
  assign started  = slot_seen || slot_captured;
  assign accept   = sample_valid && started && (spacing == MIN_SPACING);
  assign too_soon = sample_valid && started && (spacing != MIN_SPACING);

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      slot_seen <= 1'b0;
    end else if (slot_captured) begin
      slot_seen <= 1'b1;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      spacing <= MIN_SPACING;
    end else if (accept) begin
      spacing <= 4'd1;
    end else if (spacing != MIN_SPACING) begin
      spacing <= spacing + 4'd1;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      overrun <= 1'b0;
    end else if (too_soon) begin
      overrun <= 1'b1;
    end else if (clear_overrun) begin
      overrun <= 1'b0;
    end
  end

  // PAIRING
  assign abandon     = pair_open && (slot_captured || (pair_age == PAIR_TIMEOUT));
  assign take_first  = accept && (!pair_open || abandon);
  assign take_second = accept && pair_open && !abandon;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      pair_open <= 1'b0;
      pair_age  <= 6'd0;
    end else if (take_first) begin
      pair_open <= 1'b1;
      pair_age  <= 6'd1;
    end else if (take_second || abandon) begin
      pair_open <= 1'b0;
    end else if (pair_open) begin
      pair_age  <= pair_age + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (take_first) begin
      first_sample <= sample_data;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      word_index <= 8'd0;
    end else if (take_second) begin
      word_index <= word_index + 8'd1;
    end
  end

  // HISTORY WRITE
  assign hist_write_a       = take_second && !word_index[0];
  assign hist_write_b       = take_second && word_index[0];
  assign hist_write_address = word_index[7:1];
  assign hist_write_data    = {first_sample, sample_data};

  // EVENTS TO THE SEQUENCER
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      pair_start   <= 1'b0;
      pair_abandon <= 1'b0;
      word_written <= 1'b0;
    end else begin
      pair_start   <= take_first;
      pair_abandon <= abandon;
      word_written <= take_second;
    end
  end

endmodule
