`timescale 1ns/1ps

module grade22_slice_compare;

  localparam longint WATCHDOG_CYCLES = 40000000;
  localparam int SHIFTS = 32;
  localparam int ACCUMULATOR = 0;
  localparam int CASCADE = 1;

  typedef struct {
    logic [7:0][20:0]  words;
    logic [1:0][127:0] data;
    logic [39:0]       cascade_i;
    logic [39:0]       cascade_q;
    int                shift;           // -1 when the cascade input has no target
    logic [39:0]       target_i;
    logic [39:0]       target_q;
  } output_t;

  // PLUSARGS
  string candidate = "candidate";
  int unsigned seed = 1;
  int output_count = 200000;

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

  // UNITS
  // Both releases have the grade's pipeline, so both slices get the same
  // inputs in the same cycle and are compared with no offset.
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
    .cascade_in_i    (cascade_i),
    .cascade_in_q    (cascade_q),
    .cascade_out_i   (candidate_sum_i),
    .cascade_out_q   (candidate_sum_q),
    .sum_valid       (candidate_sum_valid),
    .coef_done       (candidate_coef_done),
    .coef_done_bank  (candidate_coef_done_bank),
    .clear_parity    (clear_parity),
    .parity_error    (candidate_parity_error)
  );

  // OPERANDS
  `include "unit_operands.svh"

  function automatic logic [20:0] random_word();
    logic [19:0] value;
    value = 20'($urandom);
    return {^value ^ ($urandom_range(31) == 0), value};
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Coefficient sets that a burst writes: random words, all ones, 349525
  // at tap 0 (times 3 it is 2^20 - 1) with ones after it, all -2^19, and
  // small values
  function automatic logic [20:0] set_word(int pattern, int tap);
    longint coef;
    case (pattern)
      1:       coef = 1;
      2:       coef = (tap == 0) ? 349525 : 1;
      3:       coef = -(64'sd1 <<< 19);
      4:       coef = random_signed(5);
      default: return random_word();
    endcase
    return {^coef[19:0], coef[19:0]};
  endfunction

  // Samples of one output: random, -1 and +1 in turn (so that ones carry
  // through all ones and back), 3 at tap 0 then -1 and +1, the largest
  // magnitudes, and small values. Tap j is at position j % 4 of step j / 4.
  function automatic logic [1:0][127:0] output_data(int pattern);
    logic [1:0][127:0] data;
    longint sample_i;
    longint sample_q;
    data = {random_data(), random_data()};
    if (pattern == 0) begin
      return data;
    end
    for (int j = 0; j < 8; j++) begin
      case (pattern)
        1: sample_i = (j % 2) ? 1 : -1;
        2: sample_i = (j == 0) ? 3 : ((j % 2) ? 1 : -1);
        3: sample_i = -(64'sd1 <<< 15);
        default: sample_i = random_signed(4);
      endcase
      sample_q = (pattern == 3) ? (64'sd1 <<< 15) - 1 : ((pattern == 4) ? random_signed(4) : -sample_i);
      data[j / 4][127 - 32 * (j % 4) -: 16] = sample_i[15:0];
      data[j / 4][111 - 32 * (j % 4) -: 16] = sample_q[15:0];
    end
    return data;
  endfunction

  // COVERAGE
  int outputs_started = 0;
  int outputs_aborted = 0;
  int resets = 0;
  int tag_changes = 0;
  int swaps_back = 0;
  int directed_sets = 0;
  int directed_data = 0;
  int writes_landed = 0;
  int writes_held_bank = 0;
  int writes_between_passes = 0;
  int writes_kept_valid = 0;
  int reads = 0;
  int reads_from_register = 0;
  int fills_started = 0;
  int fills_completed = 0;
  int clears_valid_abort = 0;
  int clears_valid_write = 0;
  int clears_valid_reset = 0;
  int clears_filling = 0;
  int uses = 0;
  int products = 0;
  int accumulator_cycles = 0;
  int sums = 0;
  int status_cycles = 0;
  int carries[2];
  int through[2];
  int wraps[2];
  int overflows[2];
  int targets[SHIFTS];

  // RESULTS
  int mismatches = 0;
  int reference_errors = 0;

  function automatic void mismatch(string text);
    if (mismatches < 10) begin
      $display("MISMATCH grade22_slice at cycle %0d: %s", cycle, text);
    end
    mismatches++;
  endfunction

  function automatic void reference_error(string text);
    if (reference_errors < 10) begin
      $display("REFERENCE grade22_slice at cycle %0d: release 2.1 %s", cycle, text);
    end
    reference_errors++;
  endfunction

  // REFERENCE
  // The memory as release 2.1 writes it. Each tap used must be the word
  // that release 2.1 read for it, and each sum the filter sum of those
  // words and samples plus the cascade input, modulo 2^40.
  logic [20:0] memory[64];
  logic [20:0] expected_use[longint];
  output_t     current;
  output_t     finished[$];
  output_t     summing[$];

  function automatic logic [39:0] add(int adder, bit count, logic [39:0] a, logic [39:0] b);
    logic [40:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (count) begin
      if ({1'b0, a[19:0]} + {1'b0, b[19:0]} > 21'hFFFFF) begin
        carries[adder]++;
        if (20'(a[39:20] + b[39:20]) == 20'hFFFFF) begin
          through[adder]++;
        end
      end
      if (sum[40]) begin
        wraps[adder]++;
      end
      if (a[39] == b[39] && sum[39] != a[39]) begin
        overflows[adder]++;
      end
    end
    return sum[39:0];
  endfunction

  function automatic logic [39:0] accumulate(output_t item, int quadrature, bit count);
    logic [39:0] total;
    logic [15:0] sample;
    longint product;
    for (int j = 0; j < 8; j++) begin
      sample = item.data[j / 4][127 - 32 * (j % 4) - 16 * quadrature -: 16];
      product = longint'($signed(item.words[j][19:0])) * longint'($signed(sample));
      total = (j == 0) ? product[39:0] : add(ACCUMULATOR, count, total, product[39:0]);
    end
    return total;
  endfunction

  // DRIVER
  // One output is a first step, a gap in which slice 0 waits for its newest
  // sample word, and a second step. Outputs keep the tag of the one before
  // or move to another bank or setting, as at a slot boundary. Writes go
  // into every bank and setting at random, the tag's bank included, in
  // bursts that rewrite one setting of the shadow bank, and between the
  // passes of an output. Inputs change at the falling edge.
  logic             active_bank = 1'b1;
  logic [1:0]       active_setting = 2'd0;
  logic             tag_coef_valid = 1'b1;
  bit               in_gap = 0;
  bit               rewritten[2];
  int               burst_left = 0;
  int               burst_pattern = 0;
  bit               hold_data = 0;
  logic [127:0]     held_data;

  // The cascade input of a sum is random, or makes up the sum to a target
  // at the limits of a random shift (rounding ties, saturation, the carry
  // from bit 19 and the ends of the 40-bit range), or is itself at an end
  // of that range.
  function automatic void steer_cascade();
    longint sums_at_limit[$];
    int last;
    if (u_base.finish_i && finished.size() > 0) begin
      finished[0].shift = -1;
      case ($urandom_range(7))
        4, 5, 6: begin
          finished[0].shift = $urandom_range(SHIFTS - 1);
          limit_sums(finished[0].shift, sums_at_limit);
          finished[0].target_i = sums_at_limit[$urandom_range(sums_at_limit.size() - 1)][39:0];
          finished[0].target_q = sums_at_limit[$urandom_range(sums_at_limit.size() - 1)][39:0];
          cascade_i = finished[0].target_i - accumulate(finished[0], 0, 0);
        end
        7: begin
          case ($urandom_range(3))
            0: cascade_i = (40'd1 << 39) - 40'd1;
            1: cascade_i = 40'd1 << 39;
            2: cascade_i = {40{1'b1}};
            default: cascade_i = (40'd1 << 20) - 40'd1;
          endcase
        end
        default: ;
      endcase
    end
    last = summing.size() - 1;
    if (u_base.finish_q && last >= 0 && summing[last].shift >= 0) begin
      cascade_q = summing[last].target_q - accumulate(summing[last], 1, 0);
    end
  endfunction

  task automatic next_cycle();
    logic [5:0] address;
    @(negedge clk);
    step_slice = 3'($urandom_range(7, 1));
    {step_pass, step_bank, step_setting, step_coef_valid} = 5'($urandom);
    step_valid = 1'($urandom);
    abort = 1'b0;
    read_data = hold_data ? held_data : random_data();
    cascade_i = {$urandom, $urandom};
    cascade_q = {$urandom, $urandom};
    if (arst_n) begin
      steer_cascade();
    end
    clear_parity = ($urandom_range(63) == 0);

    write_valid = ($urandom_range(3) == 0);
    write_slice = 3'($urandom_range(7, 1));
    {write_address, write_word} = 27'($urandom);
    if (burst_left > 0 && cycle % 2 == 0) begin
      burst_left--;
      address = {!active_bank, active_setting, 3'(burst_left)};
      write_word = set_word(burst_pattern, 7 - burst_left);
    end else if ($urandom_range(11) == 0) begin
      address = 6'($urandom);
      address[5] = ($urandom_range(4) == 0) ? active_bank : !active_bank;
      if ($urandom_range(1)) begin
        address[4:3] = active_setting;
      end
      write_word = random_word();
    end else begin
      return;
    end
    write_valid = 1'b1;
    write_slice = 3'd0;
    write_address = address;
  endtask

  task automatic command(logic pass);
    step_valid = 1'b1;
    step_slice = 3'd0;
    step_pass = pass;
    step_bank = active_bank;
    step_setting = active_setting;
    step_coef_valid = tag_coef_valid;
  endtask

  task automatic slot_boundary();
    logic old_bank;
    old_bank = active_bank;
    if ($urandom_range(1)) begin
      active_bank = !active_bank;
      if (rewritten[active_bank]) begin
        swaps_back++;
      end
      rewritten[active_bank] = 0;
    end
    if ($urandom_range(1)) begin
      active_setting = 2'($urandom);
    end
    tag_coef_valid = ($urandom_range(15) != 0);
    if ($urandom_range(3) == 0) begin
      burst_left = 8;
      burst_pattern = ($urandom_range(2) == 0) ? 0 : $urandom_range(4, 1);
      directed_sets += (burst_pattern != 0);
      rewritten[!active_bank] = 1;
    end
    if (active_bank != old_bank || $urandom_range(1)) begin
      tag_changes++;
    end
  endtask

  task automatic run_output();
    int gap;
    int abort_at;
    int reset_at;
    int wait_after;
    int pattern;
    logic [1:0][127:0] data;

    if ($urandom_range(5) == 0) begin
      slot_boundary();
    end
    case ($urandom_range(7))
      0, 1, 2, 3: gap = 0;
      4, 5:       gap = $urandom_range(3, 1);
      default:    gap = $urandom_range(40, 4);
    endcase
    abort_at = ($urandom_range(23) == 0) ? $urandom_range(8 + gap, 1) : -1;
    reset_at = ($urandom_range(499) == 0) ? $urandom_range(16 + gap, 1) : -1;
    pattern = ($urandom_range(1) == 0) ? 0 : $urandom_range(4, 1);
    directed_data += (pattern != 0);
    data = output_data(pattern);
    hold_data = (pattern != 0);
    outputs_started++;

    // first step, then the gap
    held_data = data[0];
    command(1'b0);
    for (int n = 1; n < 8 + gap; n++) begin
      next_cycle();
      in_gap = (n >= 8);
      if (n == abort_at) begin
        abort = 1'b1;
        outputs_aborted++;
        in_gap = 0;
        hold_data = 0;
        // the next output may start in the cycle of the abort
        if ($urandom_range(1)) begin
          return;
        end
        next_cycle();
        return;
      end
      if (n == reset_at) begin
        in_gap = 0;
        hold_data = 0;
        pulse_reset();
        return;
      end
    end

    // second step
    next_cycle();
    in_gap = 0;
    held_data = data[1];
    command(1'b1);
    for (int n = 1; n < 8; n++) begin
      next_cycle();
      if (8 + gap + n == reset_at) begin
        hold_data = 0;
        pulse_reset();
        return;
      end
    end
    hold_data = 0;
    wait_after = $urandom_range(3);
    for (int n = 0; n <= wait_after; n++) begin
      next_cycle();
    end
  endtask

  task automatic pulse_reset();
    int length;
    length = $urandom_range(4, 1);
    resets++;
    if (u_candidate.taps_valid) begin
      clears_valid_reset++;
    end
    #0.1 arst_n = 1'b0;
    for (int n = 0; n < length; n++) begin
      next_cycle();
    end
    arst_n = 1'b1;
    next_cycle();
  endtask

  initial begin
    void'($value$plusargs("candidate=%s", candidate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("outputs=%d", output_count));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    arst_n = 1'b1;

    // every word of both banks known before the first read
    for (int address = 0; address < 64; address++) begin
      next_cycle();
      next_cycle();
      write_valid = 1'b1;
      write_slice = 3'd0;
      write_address = 6'(address);
      write_word = random_word();
    end
    repeat (4) next_cycle();

    while (outputs_started < output_count && cycle < WATCHDOG_CYCLES) begin
      run_output();
      if ($urandom_range(15) == 0) begin
        repeat ($urandom_range(20, 1)) next_cycle();
        if ($urandom_range(3) == 0) begin
          abort = 1'b1;
        end
      end
    end
    repeat (40) next_cycle();
    finish();
  end

  // MONITORS
  // Sampled a quarter cycle after the falling edge, once the driver has set
  // this cycle's inputs and before the next rising edge.
  bit   loaded_i = 0;
  bit   loaded_q = 0;
  logic was_valid = 1'b0;

  always @(negedge clk) begin
    output_t item;
    logic [2:0] tap;
    logic [39:0] expected_i;
    logic [39:0] expected_q;

    #0.25;
    if (!arst_n) begin
      expected_use.delete();
      finished.delete();
      summing.delete();
      was_valid = 1'b0;
    end else begin
      // writes and reads of release 2.1's memory
      if (u_base.write_now) begin
        memory[u_base.stage_address] = u_base.stage_word;
        writes_landed++;
        if (u_base.stage_address[5] == active_bank) begin
          writes_held_bank++;
        end
        if (in_gap) begin
          writes_between_passes++;
        end
      end
      if (u_base.read_now) begin
        reads++;
        if (!u_candidate.u_coef_ram.enable) begin
          reads_from_register++;
        end
        tap = {u_base.pass, u_base.step_count[2:1]};
        current.words[tap] = memory[u_base.read_address];
        expected_use[cycle + 2] = memory[u_base.read_address];
        expected_use[cycle + 3] = memory[u_base.read_address];
      end
      if (u_base.step_active && u_base.step_count == 3'd1) begin
        current.data[u_base.pass] = read_data;
      end
      if (u_base.read_now && u_base.pass && u_base.step_count == 3'd7) begin
        current.shift = -1;
        finished.push_back(current);
      end

      // fills and clears of release 2.2's coefficient register
      if (u_candidate.fill_first && !u_candidate.taps_clear) begin
        fills_started++;
      end
      if (u_candidate.taps_valid && !was_valid) begin
        fills_completed++;
      end
      was_valid = u_candidate.taps_valid;
      if (u_candidate.taps_valid && u_candidate.taps_clear) begin
        if (u_candidate.write_clear) begin
          clears_valid_write++;
        end else begin
          clears_valid_abort++;
        end
      end
      if (u_candidate.filling && u_candidate.taps_clear) begin
        clears_filling++;
      end
      if (u_candidate.write_now && u_candidate.taps_valid && !u_candidate.write_clear) begin
        writes_kept_valid++;
      end

      // every tap used and every product
      if (u_base.lane3_valid !== u_candidate.lane3_valid) begin
        mismatch($sformatf("multiplier input valid release 2.1 %b %s %b", u_base.lane3_valid, candidate,
                           u_candidate.lane3_valid));
      end
      if (u_base.lane3_valid) begin
        uses++;
        if (u_base.coef_word !== u_candidate.coef_word) begin
          mismatch($sformatf("tap used release 2.1 0x%h %s 0x%h", u_base.coef_word, candidate,
                             u_candidate.coef_word));
        end
        if (expected_use.exists(cycle) && u_base.coef_word !== expected_use[cycle]) begin
          reference_error($sformatf("uses tap 0x%h, its memory held 0x%h", u_base.coef_word, expected_use[cycle]));
        end
      end
      expected_use.delete(cycle);
      if (u_base.mul3_valid !== u_candidate.mul3_valid
          || (u_base.mul3_valid && u_base.product !== u_candidate.product)) begin
        mismatch($sformatf("product valid %b 0x%h %s %b 0x%h", u_base.mul3_valid, u_base.product, candidate,
                           u_candidate.mul3_valid, u_candidate.product));
      end
      if (u_base.mul3_valid) begin
        products++;
      end

      // accumulators, from their first load on
      if (loaded_i || loaded_q) begin
        accumulator_cycles++;
      end
      if ((loaded_i && u_base.acc_i !== u_candidate.acc_i) || (loaded_q && u_base.acc_q !== u_candidate.acc_q)) begin
        mismatch($sformatf("accumulators release 2.1 0x%h 0x%h %s 0x%h 0x%h", u_base.acc_i, u_base.acc_q, candidate,
                           u_candidate.acc_i, u_candidate.acc_q));
      end
      if (u_base.mul3_valid) begin
        loaded_i |= !u_base.mul3_quadrature;
        loaded_q |= u_base.mul3_quadrature;
      end

      // status and cascade outputs in every cycle
      status_cycles++;
      if ({base_ready, base_write_pending, base_coef_done, base_coef_done_bank, base_parity_error, base_sum_valid}
          !== {candidate_ready, candidate_write_pending, candidate_coef_done, candidate_coef_done_bank,
               candidate_parity_error, candidate_sum_valid}) begin
        mismatch($sformatf("ready, write_pending, coef_done, coef_done_bank, parity_error, sum_valid release 2.1 %b %s %b",
                           {base_ready, base_write_pending, base_coef_done, base_coef_done_bank, base_parity_error,
                            base_sum_valid},
                           candidate, {candidate_ready, candidate_write_pending, candidate_coef_done,
                                       candidate_coef_done_bank, candidate_parity_error, candidate_sum_valid}));
      end
      if ({base_sum_i, base_sum_q} !== {candidate_sum_i, candidate_sum_q}) begin
        mismatch($sformatf("cascade output release 2.1 0x%h 0x%h %s 0x%h 0x%h", base_sum_i, base_sum_q, candidate,
                           candidate_sum_i, candidate_sum_q));
      end

      // sums against the filter
      if (u_base.finish_i) begin
        if (finished.size() == 0) begin
          reference_error("finishes a sum with no output");
        end else begin
          item = finished.pop_front();
          item.cascade_i = cascade_i;
          summing.push_back(item);
        end
      end
      if (u_base.finish_q && summing.size() > 0) begin
        summing[summing.size() - 1].cascade_q = cascade_q;
      end
      if (base_sum_valid) begin
        sums++;
        if (summing.size() == 0) begin
          reference_error("gives a sum with no output");
        end else begin
          item = summing.pop_front();
          expected_i = add(CASCADE, 1, accumulate(item, 0, 1), item.cascade_i);
          expected_q = add(CASCADE, 1, accumulate(item, 1, 1), item.cascade_q);
          if ({base_sum_i, base_sum_q} !== {expected_i, expected_q}) begin
            reference_error($sformatf("sum 0x%h 0x%h, filter sum 0x%h 0x%h", base_sum_i, base_sum_q, expected_i,
                                      expected_q));
          end
          if (item.shift >= 0 && expected_i == item.target_i && expected_q == item.target_q) begin
            targets[item.shift]++;
          end
        end
      end
    end
  end

  // SUMMARY
  task automatic finish();
    string reason;
    string names[2];
    int fewest;
    reason = "";
    names = '{"accumulators", "cascade"};
    $display("grade22_slice, release 2.1 against %s, every input and output in the same cycle", candidate);
    $display("outputs %0d, aborted %0d, resets %0d, tag changes %0d, swaps back to a rewritten bank %0d",
             outputs_started, outputs_aborted, resets, tag_changes, swaps_back);
    $display("directed coefficient sets %0d, directed sample sets %0d", directed_sets, directed_data);
    $display("writes landed %0d, into the tag's bank %0d, between the passes of an output %0d, leaving the register valid %0d",
             writes_landed, writes_held_bank, writes_between_passes, writes_kept_valid);
    $display("reads %0d, from the register %0d, from the memory %0d", reads, reads_from_register,
             reads - reads_from_register);
    $display("fills started %0d, completed %0d", fills_started, fills_completed);
    $display("clears of a valid register by abort %0d, by write %0d, by core reset %0d; clears of a fill %0d",
             clears_valid_abort, clears_valid_write, clears_valid_reset, clears_filling);
    $display("taps used %0d, products %0d, accumulator cycles %0d, sums %0d, status cycles %0d", uses, products,
             accumulator_cycles, sums, status_cycles);
    $display("adder         carries 19-20  through ones  wraps 2^40  overflows");
    for (int adder = 0; adder < 2; adder++) begin
      $display("%-12s  %13d  %12d  %10d  %9d", names[adder], carries[adder], through[adder], wraps[adder],
               overflows[adder]);
    end
    fewest = targets[0];
    for (int shift = 1; shift < SHIFTS; shift++) begin
      fewest = (targets[shift] < fewest) ? targets[shift] : fewest;
    end
    $display("sums steered to the limits of a shift: at least %0d at each of the %0d shifts", fewest, SHIFTS);

    if (outputs_aborted == 0 || resets == 0 || swaps_back == 0 || writes_held_bank == 0
        || writes_between_passes == 0 || writes_kept_valid == 0 || reads_from_register == 0
        || fills_started == 0 || fills_completed == 0 || clears_valid_abort == 0 || clears_valid_write == 0
        || clears_valid_reset == 0 || clears_filling == 0 || sums == 0) begin
      reason = {"the traffic lacks an abort, a reset, a swap back, a write into the tag's bank, between passes or ",
                "beside a valid register, a read from the register, a fill, a clear or a sum"};
    end
    if (carries[ACCUMULATOR] == 0 || through[ACCUMULATOR] == 0 || wraps[ACCUMULATOR] == 0
        || carries[CASCADE] == 0 || through[CASCADE] == 0 || wraps[CASCADE] == 0 || overflows[CASCADE] == 0
        || fewest == 0) begin
      reason = {"an adder lacks a carry from bit 19, a carry through all ones, a wrap or an overflow, or a shift ",
                "lacks a sum at its limits"};
    end
    if (mismatches > 0) begin
      reason = $sformatf("%0d mismatches in %0d taps used, %0d products, %0d accumulator cycles and %0d status cycles",
                         mismatches, uses, products, accumulator_cycles, status_cycles);
    end
    if (outputs_started < output_count) begin
      reason = $sformatf("only %0d of %0d outputs ran before the watchdog", outputs_started, output_count);
    end
    if (reference_errors > 0) begin
      reason = $sformatf("release 2.1 differs from its own memory or the filter sum %0d times", reference_errors);
    end
    if (reason == "") begin
      $display("PASS grade22_slice: %s equals release 2.1 in %0d taps used, %0d products, %0d accumulator cycles, %0d sums and %0d status cycles",
               candidate, uses, products, accumulator_cycles, sums, status_cycles);
    end else begin
      $display("FAIL grade22_slice: %s", reason);
    end
    $finish;
  endtask

endmodule
