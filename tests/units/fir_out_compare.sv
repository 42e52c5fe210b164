`timescale 1ns/1ps

module fir_out_compare;

  localparam int SHIFTS = 32;
  localparam int SUM_DELAY = 15;                // tag to sum in release 1.1
  localparam longint WATCHDOG_CYCLES = 5000000;

  typedef struct {
    int          shift;
    logic        coef_valid;
    logic [39:0] sum_i;
    logic [39:0] sum_q;
  } output_t;

  typedef struct {
    output_t     item;
    logic [31:0] data;
    longint      cycle;
  } result_t;

  // PLUSARGS
  string candidate = "candidate";
  int unsigned seed = 1;
  int random_outputs = 1000;
  int mixed_outputs = 100;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic arst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  // INPUTS
  // The tag reaches both units together. The candidate's sums come one cycle
  // later, because its slices have the added multiplier stage.
  logic        last_step = 1'b0;
  logic [4:0]  last_shift = 5'd0;
  logic        last_coef_valid = 1'b0;
  logic        sum_valid = 1'b0;
  logic [39:0] sum_i = 40'd0;
  logic [39:0] sum_q = 40'd0;
  logic        late_sum_valid = 1'b0;
  logic [39:0] late_sum_i = 40'd0;
  logic [39:0] late_sum_q = 40'd0;

  // UNITS
  logic        base_valid;
  logic [31:0] base_data;
  logic        candidate_valid;
  logic [31:0] candidate_data;

  myna_fir_out_base u_base (
    .clk             (clk),
    .arst_n          (arst_n),
    .last_step       (last_step),
    .last_shift      (last_shift),
    .last_coef_valid (last_coef_valid),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .smp_out_valid   (base_valid),
    .smp_out_data    (base_data)
  );

  myna_fir_out_candidate u_candidate (
    .clk             (clk),
    .arst_n          (arst_n),
    .last_step       (last_step),
    .last_shift      (last_shift),
    .last_coef_valid (last_coef_valid),
    .sum_valid       (late_sum_valid),
    .sum_i           (late_sum_i),
    .sum_q           (late_sum_q),
    .smp_out_valid   (candidate_valid),
    .smp_out_data    (candidate_data)
  );

  // OPERANDS
  output_t outputs[$];
  output_t in_flight[$];
  output_t issued[$];
  result_t waiting[$];

  `include "unit_operands.svh"

  function automatic output_t random_output(int shift);
    output_t item;
    int width;
    width = (shift + 16 < 40) ? shift + 16 : 40;
    item.shift = shift;
    item.coef_valid = ($urandom_range(15) != 0);
    item.sum_i = random_signed(width);
    item.sum_q = random_signed(width);
    return item;
  endfunction

  function automatic void add_shift(int shift, int count);
    longint sums[$];
    output_t item;
    for (int n = 0; n < count; n++) begin
      outputs.push_back(random_output(shift));
    end
    limit_sums(shift, sums);
    foreach (sums[n]) begin
      item.shift = shift;
      item.coef_valid = 1'b1;
      item.sum_i = sums[n];
      item.sum_q = sums[sums.size() - 1 - n];
      outputs.push_back(item);
    end
  endfunction

  // REFERENCE
  function automatic logic [15:0] round_limit(logic [39:0] sum, int shift);
    longint value;
    value = ((longint'($signed(sum))) + bias(shift)) >>> shift;
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic bit bias_counts(logic [39:0] sum, int shift);
    longint value;
    value = longint'($signed(sum));
    return ((value + bias(shift)) >>> shift) != (value >>> shift);
  endfunction

  function automatic logic [31:0] expected_data(output_t item);
    if (!item.coef_valid) begin
      return 32'd0;
    end
    return {round_limit(item.sum_i, item.shift), round_limit(item.sum_q, item.shift)};
  endfunction

  // RESULTS
  int compared[SHIFTS];
  int mismatched[SHIFTS];
  int bias_decides[SHIFTS];
  int saturated[SHIFTS];
  int reference_errors = 0;
  int order_errors = 0;
  int printed = 0;

  function automatic void report_mismatch(string what, output_t item, logic [31:0] base, string name, logic [31:0] other);
    if (printed < 10) begin
      $display("MISMATCH fir_out%s: shift %0d coef_valid %0d sum_i 0x%010h sum_q 0x%010h release 1.1 0x%08h %s 0x%08h",
               what, item.shift, item.coef_valid, item.sum_i, item.sum_q, base, name, other);
    end
    printed++;
  endfunction

  // DRIVER
  // Inputs change at the falling edge. A tag is issued every 16 to 19
  // cycles, the closest spacing of the filter's outputs, so the candidate's
  // sum can meet the next tag.
  initial begin
    longint next_tag;
    longint sum_due[$];

    void'($value$plusargs("candidate=%s", candidate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("outputs=%d", random_outputs));
    void'($value$plusargs("mixed=%d", mixed_outputs));
    void'($urandom(seed));

    for (int shift = 0; shift < SHIFTS; shift++) begin
      add_shift(shift, random_outputs);
    end
    for (int n = 0; n < mixed_outputs * SHIFTS; n++) begin
      outputs.push_back(random_output($urandom_range(SHIFTS - 1)));
    end

    repeat (3) @(negedge clk);
    arst_n = 1'b1;
    next_tag = cycle + 4;

    while (outputs.size() > 0 || in_flight.size() > 0 || waiting.size() > 0 || issued.size() > 0) begin
      @(negedge clk);
      late_sum_valid = sum_valid;
      late_sum_i = sum_i;
      late_sum_q = sum_q;

      last_step = 1'b0;
      last_shift = 5'($urandom);
      last_coef_valid = 1'($urandom);
      if (cycle == next_tag && outputs.size() > 0) begin
        in_flight.push_back(outputs.pop_front());
        last_step = 1'b1;
        last_shift = 5'(in_flight[$].shift);
        last_coef_valid = in_flight[$].coef_valid;
        sum_due.push_back(cycle + SUM_DELAY);
        next_tag = cycle + 16 + $urandom_range(3);
      end

      sum_valid = 1'b0;
      sum_i = {$urandom, $urandom};
      sum_q = {$urandom, $urandom};
      if (sum_due.size() > 0 && sum_due[0] == cycle) begin
        void'(sum_due.pop_front());
        issued.push_back(in_flight.pop_front());
        sum_valid = 1'b1;
        sum_i = issued[$].sum_i;
        sum_q = issued[$].sum_q;
      end

      if (cycle > WATCHDOG_CYCLES) begin
        $display("FAIL fir_out: time-out at cycle %0d", cycle);
        $finish;
      end
    end
    repeat (4) @(negedge clk);
    finish();
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // MONITORS
  always @(negedge clk) begin
    result_t result;
    if (arst_n && base_valid) begin
      if (issued.size() == 0) begin
        $display("MISMATCH fir_out: release 1.1 gives an output with no sum at cycle %0d", cycle);
        order_errors++;
      end else begin
        result.item = issued.pop_front();
        result.data = base_data;
        result.cycle = cycle;
        if (base_data !== expected_data(result.item)) begin
          report_mismatch(" against the rounding rule", result.item, base_data, "rule", expected_data(result.item));
          reference_errors++;
        end
        waiting.push_back(result);
      end
    end

    if (arst_n && candidate_valid) begin
      if (waiting.size() == 0) begin
        $display("MISMATCH fir_out: %s gives an extra output at cycle %0d", candidate, cycle);
        order_errors++;
      end else begin
        result = waiting.pop_front();
        compared[result.item.shift]++;
        if (cycle != result.cycle + 1 || candidate_data !== result.data) begin
          report_mismatch((cycle == result.cycle + 1) ? "" : $sformatf(" %0d cycles after release 1.1", cycle - result.cycle),
                          result.item, result.data, candidate, candidate_data);
          mismatched[result.item.shift]++;
        end
        if (bias_counts(result.item.sum_i, result.item.shift) || bias_counts(result.item.sum_q, result.item.shift)) begin
          bias_decides[result.item.shift]++;
        end
        if (result.item.coef_valid && (result.data[31:16] inside {16'h7FFF, 16'h8000}
                                       || result.data[15:0] inside {16'h7FFF, 16'h8000})) begin
          saturated[result.item.shift]++;
        end
      end
    end

    if (waiting.size() > 0 && cycle > waiting[0].cycle + 1) begin
      report_mismatch(" no output", waiting[0].item, waiting[0].data, candidate, 32'hx);
      mismatched[waiting[0].item.shift]++;
      void'(waiting.pop_front());
    end
  end

  // SUMMARY
  task automatic finish();
    int total;
    int failures;
    string reason;
    total = 0;
    failures = reference_errors + order_errors;
    $display("fir_out, release 1.1 against %s, outputs aligned by one cycle", candidate);
    $display("shift  compared  mismatches  bias decides  saturated");
    for (int shift = 0; shift < SHIFTS; shift++) begin
      $display("%5d  %8d  %10d  %12d  %9d", shift, compared[shift], mismatched[shift], bias_decides[shift],
               saturated[shift]);
      total += compared[shift];
      failures += mismatched[shift];
      if (compared[shift] == 0) begin
        reason = $sformatf("nothing compared at shift %0d", shift);
      end
    end
    if (reference_errors > 0) begin
      reason = $sformatf("release 1.1 differs from the rounding rule in %0d outputs", reference_errors);
    end
    if (failures > 0 && reason == "") begin
      reason = $sformatf("%0d mismatches in %0d comparisons", failures, total);
    end
    if (reason == "") begin
      $display("PASS fir_out: %s equals release 1.1 in %0d comparisons", candidate, total);
    end else begin
      $display("FAIL fir_out: %s", reason);
    end
    $finish;
  endtask

endmodule
