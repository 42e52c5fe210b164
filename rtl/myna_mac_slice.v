// One MAC slice of the decimating filter, with its coefficient memory.
module myna_mac_slice #(
  parameter INDEX = 0
) (
  input  wire         clk,
  input  wire         arst_n,
  input  wire         scan_en,

  // STEP COMMANDS
  input  wire         step_valid,
  input  wire [2:0]   step_slice,
  input  wire         step_pass,         // 0 older words, 1 newer words
  input  wire         step_bank,
  input  wire [1:0]   step_setting,
  input  wire         step_coef_valid,
  input  wire         abort,
  input  wire [127:0] read_data,         // older word in 127:64
  output wire         ready,

  // COEFFICIENT WRITES
  input  wire         write_valid,
  input  wire [2:0]   write_slice,
  input  wire [5:0]   write_address,
  input  wire [20:0]  write_word,
  output reg          write_pending,

  // CASCADE
  input  wire [39:0]  cascade_in_i,
  input  wire [39:0]  cascade_in_q,
  output reg  [39:0]  cascade_out_i,
  output reg  [39:0]  cascade_out_q,
  output reg          sum_valid,

  // STATUS
  output reg          coef_done,         // last coefficient of a newer-word step read
  output reg          coef_done_bank,
  input  wire         clear_parity,
  output reg          parity_error
);

  localparam [2:0] SLICE_ID = INDEX;

  wire clk_slice;
  wire busy;

  wire command;
  wire write_here;
  wire read_now;
  wire write_now;
  wire [5:0] read_address;
  wire [20:0] ram_data;

  reg        step_active;
  reg [2:0]  step_count;
  reg        pass;
  reg        bank;
  reg [1:0]  setting;
  reg        check_parity;

  reg [5:0]  stage_address;
  reg [20:0] stage_word;

  reg        read_pending;
  reg        read_checked;
  reg        parity_pending;
  reg [20:0] coef_word;

  reg [127:0] samples;

  reg        lane1_valid;
  reg [2:0]  lane1_count;
  reg        lane1_pass;
  reg        lane2_valid;
  reg [2:0]  lane2_count;
  reg        lane2_pass;
  reg        lane3_valid;
  reg        lane3_quadrature;
  reg        lane3_first;
  reg        lane3_last;

  reg [15:0] operand;

  reg                mul1_valid;
  reg                mul1_quadrature;
  reg                mul1_first;
  reg                mul1_last;
  reg signed [27:0]  partial_high;
  reg signed [27:0]  partial_low;

  reg                mul2_valid;
  reg                mul2_quadrature;
  reg                mul2_first;
  reg                mul2_last;
  reg signed [35:0]  product;

  reg        [39:0]  acc_i;
  reg        [39:0]  acc_q;
  reg                finish_i;
  reg                finish_q;

  wire [39:0] product_wide;
  wire [39:0] acc_base_i;
  wire [39:0] acc_base_q;

  // CLOCK GATE
  assign busy = command
              | step_active
              | lane1_valid
              | lane2_valid
              | lane3_valid
              | mul1_valid
              | mul2_valid
              | finish_i
              | finish_q
              | sum_valid
              | read_pending
              | parity_pending
              | coef_done
              | write_here
              | write_pending
              | clear_parity;

  myna_clk_gate u_clk_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .clk_gated   (clk_slice)
  );

  // STEP CONTROL
  assign command = step_valid && (step_slice == SLICE_ID);
  assign ready   = !step_active || (step_count[2:1] == 2'b11);

  always @(posedge clk_slice or negedge arst_n) begin
    if (!arst_n) begin
      step_active  <= 1'b0;
      step_count   <= 3'd0;
      pass         <= 1'b0;
      bank         <= 1'b0;
      setting      <= 2'd0;
      check_parity <= 1'b0;
    end else if (command) begin
      step_active  <= 1'b1;
      step_count   <= 3'd0;
      pass         <= step_pass;
      bank         <= step_bank;
      setting      <= step_setting;
      check_parity <= step_coef_valid;
    end else if (abort) begin
      step_active  <= 1'b0;
    end else if (step_active) begin
      step_count   <= step_count + 3'd1;
      step_active  <= (step_count != 3'd7);
    end
  end

  // COEFFICIENT MEMORY
  // Coefficients are read on odd step counts. A new step starts at count 0,
  // so two reads never fall in consecutive cycles and a staged write lands
  // within two cycles.
  assign read_now     = step_active && step_count[0];
  assign read_address = {bank, setting, ~pass, ~step_count[2:1]};
  assign write_here   = write_valid && (write_slice == SLICE_ID);
  assign write_now    = write_pending && !read_now;

  always @(posedge clk_slice or negedge arst_n) begin
    if (!arst_n) begin
      write_pending <= 1'b0;
    end else if (write_here) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always @(posedge clk_slice) begin
    if (write_here) begin
      stage_address <= write_address;
      stage_word    <= write_word;
    end
  end

  myna_coef_ram u_coef_ram (
    .clk        (clk_slice),
    .enable     (read_now | write_now),
    .write      (write_now),
    .address    (write_now ? stage_address : read_address),
    .write_data (stage_word),
    .read_data  (ram_data)
  );

  // COEFFICIENT REGISTER AND PARITY
  always @(posedge clk_slice or negedge arst_n) begin
    if (!arst_n) begin
      read_pending   <= 1'b0;
      read_checked   <= 1'b0;
      parity_pending <= 1'b0;
      coef_done      <= 1'b0;
      coef_done_bank <= 1'b0;
    end else begin
      read_pending   <= read_now;
      read_checked   <= read_now && check_parity;
      parity_pending <= read_checked;
      coef_done      <= read_now && pass && (step_count == 3'd7);
      coef_done_bank <= bank;
    end
  end

  always @(posedge clk_slice) begin
    if (read_pending) begin
      coef_word <= ram_data;
    end
  end

  always @(posedge clk_slice or negedge arst_n) begin
    if (!arst_n) begin
      parity_error <= 1'b0;
    end else if (parity_pending && (^coef_word)) begin
      parity_error <= 1'b1;
    end else if (clear_parity) begin
      parity_error <= 1'b0;
    end
  end

  // SAMPLE REGISTER
  always @(posedge clk_slice) begin
    if (step_active && (step_count == 3'd1)) begin
      samples <= read_data;
    end
  end

  // OPERAND SEQUENCE
  always @(posedge clk_slice or negedge arst_n) begin
    if (!arst_n) begin
      lane1_valid <= 1'b0;
      lane1_count <= 3'd0;
      lane1_pass  <= 1'b0;
      lane2_valid <= 1'b0;
      lane2_count <= 3'd0;
      lane2_pass  <= 1'b0;
      lane3_valid      <= 1'b0;
      lane3_quadrature <= 1'b0;
      lane3_first      <= 1'b0;
      lane3_last       <= 1'b0;
    end else begin
      lane1_valid <= step_active;
      lane1_count <= step_count;
      lane1_pass  <= pass;
      lane2_valid <= lane1_valid;
      lane2_count <= lane1_count;
      lane2_pass  <= lane1_pass;
      lane3_valid      <= lane2_valid;
      lane3_quadrature <= lane2_count[0];
      lane3_first      <= !lane2_pass && (lane2_count[2:1] == 2'd0);
      lane3_last       <= lane2_pass && (lane2_count[2:1] == 2'd3);
    end
  end

  // The sample is selected a cycle ahead, so the multiplier starts from a
  // register.
  always @(posedge clk_slice) begin
    case (lane2_count)
      3'd0:    operand <= samples[127:112];
      3'd1:    operand <= samples[111:96];
      3'd2:    operand <= samples[95:80];
      3'd3:    operand <= samples[79:64];
      3'd4:    operand <= samples[63:48];
      3'd5:    operand <= samples[47:32];
      3'd6:    operand <= samples[31:16];
      default: operand <= samples[15:0];
    endcase
  end

  // MULTIPLIER
  // The 16-bit operand is split into a signed high byte and an unsigned low
  // byte, so each half is a 20 x 8 product and the sum waits for stage two.
  always @(posedge clk_slice or negedge arst_n) begin
    if (!arst_n) begin
      mul1_valid      <= 1'b0;
      mul1_quadrature <= 1'b0;
      mul1_first      <= 1'b0;
      mul1_last       <= 1'b0;
      mul2_valid      <= 1'b0;
      mul2_quadrature <= 1'b0;
      mul2_first      <= 1'b0;
      mul2_last       <= 1'b0;
    end else begin
      mul1_valid      <= lane3_valid;
      mul1_quadrature <= lane3_quadrature;
      mul1_first      <= lane3_first;
      mul1_last       <= lane3_last;
      mul2_valid      <= mul1_valid;
      mul2_quadrature <= mul1_quadrature;
      mul2_first      <= mul1_first;
      mul2_last       <= mul1_last;
    end
  end

  always @(posedge clk_slice) begin
    partial_high <= $signed(coef_word[19:0]) * $signed(operand[15:8]);
    partial_low  <= $signed(coef_word[19:0]) * $signed({1'b0, operand[7:0]});
    product      <= {partial_high, 8'd0} + {{8{partial_low[27]}}, partial_low};
  end

  // ACCUMULATORS
  assign product_wide = {{4{product[35]}}, product};
  assign acc_base_i   = mul2_first ? 40'd0 : acc_i;
  assign acc_base_q   = mul2_first ? 40'd0 : acc_q;

  always @(posedge clk_slice) begin
    if (mul2_valid && !mul2_quadrature) begin
      acc_i <= acc_base_i + product_wide;
    end
    if (mul2_valid && mul2_quadrature) begin
      acc_q <= acc_base_q + product_wide;
    end
  end

  // CASCADE
  always @(posedge clk_slice or negedge arst_n) begin
    if (!arst_n) begin
      finish_i  <= 1'b0;
      finish_q  <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      finish_i  <= mul2_valid && mul2_last && !mul2_quadrature;
      finish_q  <= mul2_valid && mul2_last && mul2_quadrature;
      sum_valid <= finish_q;
    end
  end

  always @(posedge clk_slice) begin
    if (finish_i) begin
      cascade_out_i <= acc_i + cascade_in_i;
    end
    if (finish_q) begin
      cascade_out_q <= acc_q + cascade_in_q;
    end
  end

endmodule
