// Output schedule, history reads and per-output tag of the filter.
module myna_fir_seq #(
  parameter SLICES = 8
) (
  input  wire                clk,
  input  wire                arst_n,

  // PAIRING EVENTS
  input  wire                pair_start,
  input  wire                pair_abandon,
  input  wire                word_written,
  input  wire [7:0]          word_index,

  // CONFIGURATION OF THE CURRENT SLOT
  input  wire                active_bank,
  input  wire                coef_valid,
  input  wire [1:0]          setting,
  input  wire [4:0]          out_shift,

  // HISTORY READ PORTS
  output reg                 hist_read,
  output reg  [6:0]          hist_address_a,
  output reg  [6:0]          hist_address_b,
  input  wire [63:0]         hist_data_a,
  input  wire [63:0]         hist_data_b,

  // STEP COMMANDS
  input  wire [SLICES-1:0]   slice_ready,
  output reg                 step_valid,
  output reg  [2:0]          step_slice,
  output reg                 step_pass,
  output reg                 step_bank,
  output reg  [1:0]          step_setting,
  output reg                 step_coef_valid,
  output reg  [SLICES-1:0]   abort,
  output reg  [127:0]        read_data,

  // OUTPUT TAG
  output reg                 last_step,
  output reg  [4:0]          last_shift,
  output reg                 last_coef_valid,

  // BANKS IN USE
  input  wire                coef_done,
  input  wire                coef_done_bank,
  output wire [1:0]          bank_busy
);

  localparam integer LAST_SLICE = SLICES - 1;
  localparam [2:0]   TOP_SLICE  = LAST_SLICE[2:0];

  reg        running;
  reg [2:0]  next_slice;
  reg        next_pass;
  reg [7:0]  word;
  reg [5:0]  known_words;
  reg        word_ready;
  reg        tag_bank;
  reg        tag_coef_valid;
  reg [1:0]  tag_setting;
  reg [4:0]  tag_shift;

  reg [5:0]  words_written;
  reg [1:0]  in_flight_0;
  reg [1:0]  in_flight_1;

  reg        newer_in_a;
  reg        zero_older;
  reg        zero_newer;
  reg        data_newer_in_a;
  reg        data_zero_older;
  reg        data_zero_newer;

  wire [SLICES-1:0] ready_now;
  wire              cancel;
  wire              scheduled;
  wire [2:0]        current_slice;
  wire              current_pass;
  wire [7:0]        current_word;
  wire [5:0]        current_known;
  wire              current_bank;
  wire              current_coef_valid;
  wire [1:0]        current_setting;
  wire [4:0]        current_shift;
  wire              current_word_ready;
  wire              last_one;
  wire              issue;
  wire [4:0]        offset;
  wire [7:0]        newer_word;
  reg  [SLICES-1:0] abort_mask;

  wire [63:0] older_data;
  wire [63:0] newer_data;

  integer s;

  // CURRENT SCHEDULE
  // A new schedule issues its first step in the cycle its start is seen.
  // At the minimum sample spacing the previous schedule issues its last
  // step one cycle earlier, so there is no slack to lose.
  assign cancel             = pair_abandon && running;
  assign scheduled          = pair_start || (running && !pair_abandon);
  assign current_slice      = pair_start ? TOP_SLICE : next_slice;
  assign current_pass       = pair_start ? 1'b0 : next_pass;
  assign current_word       = pair_start ? word_index : word;
  assign current_known      = pair_start ? words_written : known_words;
  assign current_bank       = pair_start ? active_bank : tag_bank;
  assign current_coef_valid = pair_start ? coef_valid : tag_coef_valid;
  assign current_setting    = pair_start ? setting : tag_setting;
  assign current_shift      = pair_start ? out_shift : tag_shift;
  assign current_word_ready = pair_start ? 1'b0 : word_ready;

  // ABORT OF AN ABANDONED SCHEDULE
  // Every slice that already holds a step of the abandoned output is
  // aborted. It counts as ready from the cycle of the abandon, because its
  // step state is cleared no later than the edge that delivers a new command.
  always @(*) begin
    for (s = 0; s < SLICES; s = s + 1) begin
      abort_mask[s] = next_pass || (s > next_slice);
    end
  end

  assign ready_now = slice_ready | abort | (cancel ? abort_mask : {SLICES{1'b0}});

  // ISSUE DECISION
  assign last_one = (current_slice == 3'd0) && current_pass;
  assign issue    = scheduled
                 && ready_now[current_slice]
                 && (!last_one || current_word_ready || word_written);

  // SCHEDULE STATE
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      word           <= 8'd0;
      known_words    <= 6'd0;
      tag_bank       <= 1'b0;
      tag_coef_valid <= 1'b0;
      tag_setting    <= 2'd0;
      tag_shift      <= 5'd0;
    end else if (pair_start) begin
      word           <= word_index;
      known_words    <= words_written;
      tag_bank       <= active_bank;
      tag_coef_valid <= coef_valid;
      tag_setting    <= setting;
      tag_shift      <= out_shift;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      running    <= 1'b0;
      next_slice <= TOP_SLICE;
      next_pass  <= 1'b0;
    end else if (!scheduled) begin
      running    <= 1'b0;
    end else if (!issue) begin
      running    <= 1'b1;
      next_slice <= current_slice;
      next_pass  <= current_pass;
    end else if (current_slice != 3'd0) begin
      running    <= 1'b1;
      next_slice <= current_slice - 3'd1;
      next_pass  <= current_pass;
    end else if (!current_pass) begin
      running    <= 1'b1;
      next_slice <= TOP_SLICE;
      next_pass  <= 1'b1;
    end else begin
      running    <= 1'b0;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      word_ready <= 1'b0;
    end else if (pair_start) begin
      word_ready <= 1'b0;
    end else if (word_written) begin
      word_ready <= 1'b1;
    end
  end

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      words_written <= 6'd0;
    end else if (word_written && !words_written[5]) begin
      words_written <= words_written + 6'd1;
    end
  end

  // BANKS IN USE
  // An output holds its bank from its start until slice 0 has read its last
  // coefficient, or until its pair is abandoned.
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      in_flight_0 <= 2'd0;
      in_flight_1 <= 2'd0;
    end else begin
      in_flight_0 <= in_flight_0
                   + {1'b0, pair_start && !active_bank}
                   - {1'b0, cancel && !tag_bank}
                   - {1'b0, coef_done && !coef_done_bank};
      in_flight_1 <= in_flight_1
                   + {1'b0, pair_start && active_bank}
                   - {1'b0, cancel && tag_bank}
                   - {1'b0, coef_done && coef_done_bank};
    end
  end

  assign bank_busy = {|in_flight_1, |in_flight_0};

  // STEP ISSUE
  // Slice s reads words m-4s-3 and m-4s-2 in the first pass and m-4s-1 and
  // m-4s in the second. Even words are in memory A and odd words in B.
  assign offset     = {current_slice, ~current_pass, 1'b0};
  assign newer_word = current_word - {3'd0, offset};

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      step_valid      <= 1'b0;
      step_slice      <= 3'd0;
      step_pass       <= 1'b0;
      step_bank       <= 1'b0;
      step_setting    <= 2'd0;
      step_coef_valid <= 1'b0;
      abort           <= {SLICES{1'b0}};
      hist_read       <= 1'b0;
      newer_in_a      <= 1'b0;
      zero_older      <= 1'b0;
      zero_newer      <= 1'b0;
      last_step       <= 1'b0;
      last_shift      <= 5'd0;
      last_coef_valid <= 1'b0;
    end else begin
      step_valid      <= issue;
      step_slice      <= current_slice;
      step_pass       <= current_pass;
      step_bank       <= current_bank;
      step_setting    <= current_setting;
      step_coef_valid <= current_coef_valid;
      abort           <= cancel ? abort_mask : {SLICES{1'b0}};
      hist_read       <= issue;
      newer_in_a      <= !newer_word[0];
      zero_older      <= {1'b0, offset} >= current_known;
      zero_newer      <= {1'b0, offset} > current_known;
      last_step       <= issue && last_one;
      last_shift      <= current_shift;
      last_coef_valid <= current_coef_valid;
    end
  end

  always @(posedge clk) begin
    hist_address_a <= newer_word[7:1];
    hist_address_b <= newer_word[7:1] - {6'd0, !newer_word[0]};
  end

  // READ DATA
  always @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      data_newer_in_a <= 1'b0;
      data_zero_older <= 1'b0;
      data_zero_newer <= 1'b0;
    end else begin
      data_newer_in_a <= newer_in_a;
      data_zero_older <= zero_older;
      data_zero_newer <= zero_newer;
    end
  end

  assign older_data = data_newer_in_a ? hist_data_b : hist_data_a;
  assign newer_data = data_newer_in_a ? hist_data_a : hist_data_b;

  always @(posedge clk) begin
    read_data[127:64] <= data_zero_older ? 64'd0 : older_data;
    read_data[63:0]   <= data_zero_newer ? 64'd0 : newer_data;
  end

endmodule
