`timescale 1ns/1ps

module mac_slice_compare;

  localparam int SHIFTS = 32;
  localparam int FINISH_DELAY = 13;             // last step to finish_i in release 1.1
  localparam longint WATCHDOG_CYCLES = 5000000;

  // Tap j of an output is coefficient word j, the I and Q samples of step
  // j / 4 at position j % 4, and address {bank, setting, 3'(7 - j)}.
  typedef struct {
    int                 shift;
    logic               bank;
    logic [1:0]         setting;
    logic               coef_valid;
    logic [7:0][20:0]   words;
    logic [1:0][127:0]  data;
    logic [39:0]        cascade_i;
    logic [39:0]        cascade_q;
    int                 pass_delay;
    bit                 aborted;
  } output_t;

  typedef struct {
    output_t     item;
    logic [39:0] sum_i;
    logic [39:0] sum_q;
    longint      cycle;
  } result_t;

  typedef struct packed {
    logic       pass;
    logic       bank;
    logic [1:0] setting;
    logic       coef_valid;
  } step_t;

  // PLUSARGS
  string candidate = "candidate";
  int unsigned seed = 1;
  int random_outputs = 300;
  int mixed_outputs = 50;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic arst_n = 1'b0;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // INPUTS
  logic         step_valid = 1'b0;
  logic [2:0]   step_slice = 3'd0;
  logic         step_pass = 1'b0;
  logic         step_bank = 1'b0;
  logic [1:0]   step_setting = 2'd0;
  logic         step_coef_valid = 1'b0;
  logic         abort = 1'b0;
  logic [127:0] read_data = 128'd0;
  logic         write_valid = 1'b0;
  logic [2:0]   write_slice = 3'd0;
  logic [5:0]   write_address = 6'd0;
  logic [20:0]  write_word = 21'd0;
  logic         clear_parity = 1'b0;
  logic [39:0]  cascade_i = 40'd0;
  logic [39:0]  cascade_q = 40'd0;
  logic [39:0]  late_cascade_i = 40'd0;
  logic [39:0]  late_cascade_q = 40'd0;

  // UNITS
  // The candidate takes the cascade input one cycle later, since the slice
  // above it delivers its sum one cycle later.
  logic        base_ready;
  logic        base_write_pending;
  logic [39:0] base_sum_i;
  logic [39:0] base_sum_q;
  logic        base_sum_valid;
  logic        base_coef_done;
  logic        base_coef_done_bank;
  logic        base_parity_error;
  logic        candidate_ready;
  logic        candidate_write_pending;
  logic [39:0] candidate_sum_i;
  logic [39:0] candidate_sum_q;
  logic        candidate_sum_valid;
  logic        candidate_coef_done;
  logic        candidate_coef_done_bank;
  logic        candidate_parity_error;

  myna_mac_slice_base #(.INDEX(0)) u_base (
    .clk             (clk),
    .arst_n          (arst_n),
    .scan_en         (1'b0),
    .step_valid      (step_valid),
    .step_slice      (step_slice),
    .step_pass       (step_pass),
    .step_bank       (step_bank),
    .step_setting    (step_setting),
    .step_coef_valid (step_coef_valid),
    .abort           (abort),
    .read_data       (read_data),
    .ready           (base_ready),
    .write_valid     (write_valid),
    .write_slice     (write_slice),
    .write_address   (write_address),
    .write_word      (write_word),
    .write_pending   (base_write_pending),
    .cascade_in_i    (cascade_i),
    .cascade_in_q    (cascade_q),
    .cascade_out_i   (base_sum_i),
    .cascade_out_q   (base_sum_q),
    .sum_valid       (base_sum_valid),
    .coef_done       (base_coef_done),
    .coef_done_bank  (base_coef_done_bank),
    .clear_parity    (clear_parity),
    .parity_error    (base_parity_error)
  );

  myna_mac_slice_candidate #(.INDEX(0)) u_candidate (
    .clk             (clk),
    .arst_n          (arst_n),
    .scan_en         (1'b0),
    .step_valid      (step_valid),
    .step_slice      (step_slice),
    .step_pass       (step_pass),
    .step_bank       (step_bank),
    .step_setting    (step_setting),
    .step_coef_valid (step_coef_valid),
    .abort           (abort),
    .read_data       (read_data),
    .ready           (candidate_ready),
    .write_valid     (write_valid),
    .write_slice     (write_slice),
    .write_address   (write_address),
    .write_word      (write_word),
    .write_pending   (candidate_write_pending),
    .cascade_in_i    (late_cascade_i),
    .cascade_in_q    (late_cascade_q),
    .cascade_out_i   (candidate_sum_i),
    .cascade_out_q   (candidate_sum_q),
    .sum_valid       (candidate_sum_valid),
    .coef_done       (candidate_coef_done),
    .coef_done_bank  (candidate_coef_done_bank),
    .clear_parity    (clear_parity),
    .parity_error    (candidate_parity_error)
  );

  // OPERANDS
  output_t outputs[$];
  output_t issued[$];
  result_t waiting[$];

  `include "unit_operands.svh"

  function automatic void set_tap(inout output_t item, input int j, input longint coef,
                                  input longint sample_i, input longint sample_q);
    item.words[j] = {^coef[19:0], coef[19:0]};
    item.data[j / 4][127 - 32 * (j % 4) -: 16] = sample_i[15:0];
    item.data[j / 4][111 - 32 * (j % 4) -: 16] = sample_q[15:0];
  endfunction

  // Products of w - 4 bits, so that the eight of an accumulator and the
  // cascade input stay within the w = s + 16 bits of the shift
  function automatic output_t random_output(int shift);
    output_t item;
    int width;
    int product_width;
    int coef_width;
    width = (shift + 16 < 40) ? shift + 16 : 40;
    product_width = (width - 4 < 35) ? width - 4 : 35;
    item.shift = shift;
    item.bank = 1'($urandom);
    item.setting = 2'($urandom);
    item.coef_valid = ($urandom_range(7) != 0);
    for (int j = 0; j < 8; j++) begin
      coef_width = $urandom_range((product_width - 1 < 20) ? product_width - 1 : 20,
                                  (product_width - 15 > 2) ? product_width - 15 : 2);
      set_tap(item, j, random_signed(coef_width), random_signed(product_width + 1 - coef_width),
              random_signed(product_width + 1 - coef_width));
      if ($urandom_range(63) == 0) begin
        item.words[j][20] = !item.words[j][20];
      end
    end
    item.cascade_i = random_signed(width - 1);
    item.cascade_q = random_signed(width - 1);
    item.pass_delay = ($urandom_range(3) == 0) ? $urandom_range(3, 1) : 0;
    item.aborted = 1'b0;
    return item;
  endfunction

  // REFERENCE
  int carries[SHIFTS];
  int through[SHIFTS];
  int wraps[SHIFTS];
  int overflows[SHIFTS];

  function automatic logic [39:0] add(int shift, logic [39:0] a, logic [39:0] b);
    logic [40:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (shift < 0) begin
      return sum[39:0];
    end
    if ({1'b0, a[19:0]} + {1'b0, b[19:0]} > 21'hFFFFF) begin
      carries[shift]++;
      if (20'(a[39:20] + b[39:20]) == 20'hFFFFF) begin
        through[shift]++;
      end
    end
    if (sum[40]) begin
      wraps[shift]++;
    end
    if (a[39] == b[39] && sum[39] != a[39]) begin
      overflows[shift]++;
    end
    return sum[39:0];
  endfunction

  // A negative shift leaves the adder boundaries uncounted.
  function automatic logic [39:0] accumulate(output_t item, int quadrature, int shift);
    logic [39:0] total;
    logic [15:0] sample;
    longint product;
    for (int j = 0; j < 8; j++) begin
      sample = item.data[j / 4][127 - 32 * (j % 4) - 16 * quadrature -: 16];
      product = longint'($signed(item.words[j][19:0])) * longint'($signed(sample));
      total = (j == 0) ? product[39:0] : add(shift, total, product[39:0]);
    end
    return total;
  endfunction

  function automatic void add_shift(int shift, int count);
    longint sums[$];
    output_t item;

    for (int n = 0; n < count; n++) begin
      item = random_output(shift);
      item.aborted = ($urandom_range(31) == 0);
      outputs.push_back(item);
    end

    // Carries from bit 19 through all ones, in both directions
    item = random_output(shift);
    for (int j = 0; j < 8; j++) begin
      set_tap(item, j, 1, (j % 2) ? 1 : -1, (j % 2) ? -1 : 1);
    end
    outputs.push_back(item);

    // Carry out of 2^20 - 1 and back
    item = random_output(shift);
    set_tap(item, 0, 349525, 3, -3);
    for (int j = 1; j < 8; j++) begin
      set_tap(item, j, 1, (j % 2) ? 1 : -1, (j % 2) ? -1 : 1);
    end
    outputs.push_back(item);

    // Largest products, and cascade inputs that overflow the 40 bits
    item = random_output(shift);
    for (int j = 0; j < 8; j++) begin
      set_tap(item, j, -(64'sd1 <<< 19), -(64'sd1 <<< 15), (64'sd1 <<< 15) - 1);
    end
    item.cascade_i = (64'sd1 <<< 39) - 1;
    item.cascade_q = -(64'sd1 <<< 39);
    outputs.push_back(item);

    // Sums at the limits of the shift, the cascade input making up the rest
    limit_sums(shift, sums);
    foreach (sums[n]) begin
      item = random_output(shift);
      item.cascade_i = sums[n][39:0] - accumulate(item, 0, -1);
      item.cascade_q = sums[sums.size() - 1 - n][39:0] - accumulate(item, 1, -1);
      outputs.push_back(item);
    end
  endfunction

  // RESULTS
  int compared[SHIFTS];
  int mismatched[SHIFTS];
  int status_compared = 0;
  int status_mismatched = 0;
  int reference_errors = 0;
  int order_errors = 0;
  int printed = 0;

  function automatic void report_mismatch(string what, output_t item, logic [39:0] base_i, logic [39:0] base_q,
                                          string name, logic [39:0] other_i, logic [39:0] other_q);
    if (printed < 10) begin
      $display("MISMATCH mac_slice%s: shift %0d coefficients 0x%h read data 0x%h 0x%h cascade_in 0x%h 0x%h release 1.1 0x%h 0x%h %s 0x%h 0x%h",
               what, item.shift, item.words, item.data[0], item.data[1], item.cascade_i, item.cascade_q,
               base_i, base_q, name, other_i, other_q);
    end
    printed++;
  endfunction

  // SCHEDULE
  // Slice 0's two steps of an output are 8 cycles apart, or more where the
  // last step waits for its sample word, and the next output may follow at
  // once. Each output's coefficients are written into another bank and
  // setting during the output before it, one word every second cycle. An
  // aborted output ends in its first step, and the next one starts in the
  // cycle of the abort or the one after, with the same coefficients.
  step_t        step_at[longint];
  logic [127:0] data_at[longint];
  logic [26:0]  write_at[longint];
  logic [39:0]  cascade_i_at[longint];
  logic [39:0]  cascade_q_at[longint];
  bit           abort_at[longint];

  // A staged write waits while a read takes the memory, so writes must be at
  // least two cycles apart or the second replaces the first.
  longint last_write = 0;

  function automatic void write_coefficients(output_t item, longint first);
    if (first < last_write + 2) begin
      first = last_write + 2;
    end
    for (int j = 0; j < 8; j++) begin
      write_at[first + 2 * j] = {item.bank, item.setting, 3'(7 - j), item.words[j]};
    end
    last_write = first + 14;
  endfunction

  function automatic longint schedule();
    longint start;
    longint last;
    longint stop;
    output_t item;
    logic [2:0] place;

    for (int n = outputs.size() - 2; n >= 0; n--) begin
      if (outputs[n].aborted) begin
        outputs[n].words = outputs[n + 1].words;
      end
    end
    outputs[outputs.size() - 1].aborted = 1'b0;

    write_coefficients(outputs[0], 10);
    start = 30;
    for (int n = 0; n < outputs.size(); n++) begin
      item = outputs[n];
      step_at[start] = {1'b0, item.bank, item.setting, item.coef_valid};
      data_at[start + 2] = item.data[0];
      if (item.aborted) begin
        stop = start + $urandom_range(8, 1);
        abort_at[stop] = 1'b1;
        outputs[n + 1].bank = item.bank;
        outputs[n + 1].setting = item.setting;
        start = stop + $urandom_range(1);
      end else begin
        last = start + 8 + item.pass_delay;
        step_at[last] = {1'b1, item.bank, item.setting, item.coef_valid};
        data_at[last + 2] = item.data[1];
        cascade_i_at[last + FINISH_DELAY] = item.cascade_i;
        cascade_q_at[last + FINISH_DELAY + 1] = item.cascade_q;
        issued.push_back(item);
        if (n + 1 < outputs.size()) begin
          place = {outputs[n + 1].bank, outputs[n + 1].setting};
          if (place == {item.bank, item.setting}) begin
            place = place + 3'($urandom_range(7, 1));
            {outputs[n + 1].bank, outputs[n + 1].setting} = place;
          end
          write_coefficients(outputs[n + 1], start + $urandom_range(1));
        end
        start = last + 8 + $urandom_range(3);
      end
    end
    return start + 40;
  endfunction

  // DRIVER
  // Inputs change at the falling edge. Cycles without a step or write of
  // this slice carry those of other slices, and unused inputs carry noise.
  initial begin
    longint stop;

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
    stop = schedule();
    if (stop > WATCHDOG_CYCLES) begin
      $display("FAIL mac_slice: the schedule takes %0d cycles", stop);
      $finish;
    end

    repeat (3) @(negedge clk);
    arst_n = 1'b1;

    while (cycle < stop) begin
      @(negedge clk);
      late_cascade_i = cascade_i;
      late_cascade_q = cascade_q;

      if (step_at.exists(cycle)) begin
        step_valid = 1'b1;
        step_slice = 3'd0;
        {step_pass, step_bank, step_setting, step_coef_valid} = step_at[cycle];
      end else begin
        step_valid = 1'($urandom);
        step_slice = 3'($urandom_range(7, 1));
        {step_pass, step_bank, step_setting, step_coef_valid} = 5'($urandom);
      end
      abort = abort_at.exists(cycle);
      read_data = data_at.exists(cycle) ? data_at[cycle] : {$urandom, $urandom, $urandom, $urandom};

      if (write_at.exists(cycle)) begin
        write_valid = 1'b1;
        write_slice = 3'd0;
        {write_address, write_word} = write_at[cycle];
      end else begin
        write_valid = ($urandom_range(3) == 0);
        write_slice = 3'($urandom_range(7, 1));
        {write_address, write_word} = 27'($urandom);
      end
      clear_parity = ($urandom_range(63) == 0);

      cascade_i = cascade_i_at.exists(cycle) ? cascade_i_at[cycle] : {$urandom, $urandom};
      cascade_q = cascade_q_at.exists(cycle) ? cascade_q_at[cycle] : {$urandom, $urandom};
    end
    finish();
  end

  // MONITORS
  always @(negedge clk) begin
    result_t result;
    logic [39:0] expected_i;
    logic [39:0] expected_q;

    if (arst_n) begin
      status_compared++;
      if ({base_ready, base_write_pending, base_coef_done, base_coef_done_bank, base_parity_error}
          !== {candidate_ready, candidate_write_pending, candidate_coef_done, candidate_coef_done_bank,
               candidate_parity_error}) begin
        if (status_mismatched < 10) begin
          $display("MISMATCH mac_slice status at cycle %0d: ready, write_pending, coef_done, coef_done_bank, parity_error release 1.1 %b %s %b",
                   cycle, {base_ready, base_write_pending, base_coef_done, base_coef_done_bank, base_parity_error},
                   candidate, {candidate_ready, candidate_write_pending, candidate_coef_done,
                               candidate_coef_done_bank, candidate_parity_error});
        end
        status_mismatched++;
      end
    end

    if (arst_n && base_sum_valid) begin
      if (issued.size() == 0) begin
        $display("MISMATCH mac_slice: release 1.1 gives a sum with no output at cycle %0d", cycle);
        order_errors++;
      end else begin
        result.item = issued.pop_front();
        result.sum_i = base_sum_i;
        result.sum_q = base_sum_q;
        result.cycle = cycle;
        expected_i = accumulate(result.item, 0, -1) + result.item.cascade_i;
        expected_q = accumulate(result.item, 1, -1) + result.item.cascade_q;
        if ({base_sum_i, base_sum_q} !== {expected_i, expected_q}) begin
          report_mismatch(" against the filter sum", result.item, base_sum_i, base_sum_q, "sum", expected_i, expected_q);
          reference_errors++;
        end
        waiting.push_back(result);
      end
    end

    if (arst_n && candidate_sum_valid) begin
      if (waiting.size() == 0) begin
        $display("MISMATCH mac_slice: %s gives an extra sum at cycle %0d", candidate, cycle);
        order_errors++;
      end else begin
        result = waiting.pop_front();
        compared[result.item.shift]++;
        void'(add(result.item.shift, accumulate(result.item, 0, result.item.shift), result.item.cascade_i));
        void'(add(result.item.shift, accumulate(result.item, 1, result.item.shift), result.item.cascade_q));
        if (cycle != result.cycle + 1 || {candidate_sum_i, candidate_sum_q} !== {result.sum_i, result.sum_q}) begin
          report_mismatch((cycle == result.cycle + 1) ? "" : $sformatf(" %0d cycles after release 1.1", cycle - result.cycle),
                          result.item, result.sum_i, result.sum_q, candidate, candidate_sum_i, candidate_sum_q);
          mismatched[result.item.shift]++;
        end
      end
    end

    if (waiting.size() > 0 && cycle > waiting[0].cycle + 1) begin
      report_mismatch(" no sum", waiting[0].item, waiting[0].sum_i, waiting[0].sum_q, candidate, 40'hx, 40'hx);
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
    failures = reference_errors + order_errors + status_mismatched + issued.size() + waiting.size();
    $display("mac_slice, release 1.1 against %s, sums aligned by one cycle, status in the same cycle", candidate);
    $display("shift  compared  mismatches  carries 19-20  through ones  wraps 2^40  overflows");
    for (int shift = 0; shift < SHIFTS; shift++) begin
      $display("%5d  %8d  %10d  %13d  %12d  %10d  %9d", shift, compared[shift], mismatched[shift], carries[shift],
               through[shift], wraps[shift], overflows[shift]);
      total += compared[shift];
      failures += mismatched[shift];
      if (compared[shift] == 0 || through[shift] == 0 || wraps[shift] == 0 || overflows[shift] == 0) begin
        reason = $sformatf("shift %0d lacks a comparison or an adder boundary", shift);
      end
    end
    $display("status compared in %0d cycles, %0d mismatches", status_compared, status_mismatched);
    if (issued.size() + waiting.size() > 0) begin
      reason = $sformatf("%0d outputs gave no sum", issued.size() + waiting.size());
    end
    if (reference_errors > 0) begin
      reason = $sformatf("release 1.1 differs from the filter sum in %0d outputs", reference_errors);
    end
    if (failures > 0 && reason == "") begin
      reason = $sformatf("%0d mismatches in %0d sums and %0d status cycles", failures, total, status_compared);
    end
    if (reason == "") begin
      $display("PASS mac_slice: %s equals release 1.1 in %0d sums and %0d status cycles", candidate, total,
               status_compared);
    end else begin
      $display("FAIL mac_slice: %s", reason);
    end
    $finish;
  endtask

endmodule
