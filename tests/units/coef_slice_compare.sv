`timescale 1ns/1ps

module coef_slice_compare;

  localparam longint WATCHDOG_CYCLES = 20000000;

  typedef struct {
    logic [7:0][20:0]  words;
    logic [1:0][127:0] data;
    logic [39:0]       cascade_i;
    logic [39:0]       cascade_q;
  } output_t;

  // PLUSARGS
  string candidate = "candidate";
  int unsigned seed = 1;
  int output_count = 100000;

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
  // Release 1.2 keeps release 1.1's timing, so both slices get the same
  // inputs in the same cycle and every output is compared in that cycle.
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
  function automatic logic [20:0] random_word();
    logic [19:0] value;
    value = 20'($urandom);
    return {^value ^ ($urandom_range(31) == 0), value};
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // COVERAGE
  int outputs_started = 0;
  int outputs_aborted = 0;
  int resets = 0;
  int tag_changes = 0;
  int swaps_back = 0;
  int writes_landed = 0;
  int writes_held_bank = 0;
  int writes_between_passes = 0;
  int reads_saved = 0;
  int reads = 0;
  int uses = 0;
  int products = 0;
  int sums = 0;
  int status_cycles = 0;

  // RESULTS
  int mismatches = 0;
  int reference_errors = 0;
  int printed = 0;

  function automatic void mismatch(string text);
    if (printed < 10) begin
      $display("MISMATCH coef_slice at cycle %0d: %s", cycle, text);
    end
    printed++;
    mismatches++;
  endfunction

  function automatic void reference_error(string text);
    if (reference_errors < 10) begin
      $display("REFERENCE coef_slice at cycle %0d: release 1.1 %s", cycle, text);
    end
    reference_errors++;
  endfunction

  // DRIVER
  // One output is a first step, a gap in which slice 0 waits for its newest
  // sample word, and a second step. Outputs keep the tag of the one before
  // or move to another bank or setting, as at a slot boundary. Writes go
  // into every bank and setting at random, the tag's bank included, in
  // bursts that rewrite the shadow bank, and between the passes of an
  // output. Inputs change at the falling edge.
  logic       active_bank = 1'b1;
  logic [1:0] active_setting = 2'd0;
  logic       tag_coef_valid = 1'b1;
  bit         in_gap = 0;
  bit         rewritten[2];
  int         burst_left = 0;

  task automatic next_cycle();
    logic [5:0] address;
    @(negedge clk);
    step_slice = 3'($urandom_range(7, 1));
    {step_pass, step_bank, step_setting, step_coef_valid} = 5'($urandom);
    step_valid = 1'($urandom);
    abort = 1'b0;
    read_data = random_data();
    cascade_i = {$urandom, $urandom};
    cascade_q = {$urandom, $urandom};
    clear_parity = ($urandom_range(63) == 0);

    write_valid = ($urandom_range(3) == 0);
    write_slice = 3'($urandom_range(7, 1));
    {write_address, write_word} = 27'($urandom);
    if (burst_left > 0 && cycle % 2 == 0) begin
      burst_left--;
      address = {!active_bank, active_setting, 3'(burst_left)};
    end else if ($urandom_range(11) == 0) begin
      address = 6'($urandom);
      address[5] = ($urandom_range(4) == 0) ? active_bank : !active_bank;
      if ($urandom_range(1)) begin
        address[4:3] = active_setting;
      end
    end else begin
      return;
    end
    write_valid = 1'b1;
    write_slice = 3'd0;
    write_address = address;
    write_word = random_word();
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
    outputs_started++;

    // first step, then the gap
    command(1'b0);
    for (int n = 1; n < 8 + gap; n++) begin
      next_cycle();
      in_gap = (n >= 8);
      if (n == abort_at) begin
        abort = 1'b1;
        outputs_aborted++;
        in_gap = 0;
        // the next output may start in the cycle of the abort
        if ($urandom_range(1)) begin
          return;
        end
        next_cycle();
        return;
      end
      if (n == reset_at) begin
        in_gap = 0;
        pulse_reset();
        return;
      end
    end

    // second step
    next_cycle();
    in_gap = 0;
    command(1'b1);
    for (int n = 1; n < 8; n++) begin
      next_cycle();
      if (8 + gap + n == reset_at) begin
        pulse_reset();
        return;
      end
    end
    wait_after = $urandom_range(3);
    for (int n = 0; n <= wait_after; n++) begin
      next_cycle();
    end
  endtask

  task automatic pulse_reset();
    int length;
    length = $urandom_range(4, 1);
    resets++;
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

  // REFERENCE
  // The memory as release 1.1 writes it. Each tap used must be the word
  // that release 1.1 read for it, and each sum the filter sum of those
  // words and samples plus the cascade input.
  logic [20:0] memory[64];
  logic [20:0] expected_use[longint];
  output_t     current;
  output_t     finished[$];
  output_t     summing[$];

  function automatic logic [39:0] accumulate(output_t item, int quadrature);
    logic [39:0] total;
    logic [15:0] sample;
    longint product;
    total = 40'd0;
    for (int j = 0; j < 8; j++) begin
      sample = item.data[j / 4][127 - 32 * (j % 4) - 16 * quadrature -: 16];
      product = longint'($signed(item.words[j][19:0])) * longint'($signed(sample));
      total = total + product[39:0];
    end
    return total;
  endfunction

  // MONITORS
  // Sampled a quarter cycle after the falling edge, once the driver has set
  // this cycle's inputs and before the next rising edge.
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
    end else begin
      // writes and reads of release 1.1's memory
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
          reads_saved++;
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
        finished.push_back(current);
      end

      // every tap used and every product
      if (u_base.lane3_valid !== u_candidate.lane3_valid) begin
        mismatch($sformatf("multiplier input valid release 1.1 %b %s %b", u_base.lane3_valid, candidate,
                           u_candidate.lane3_valid));
      end
      if (u_base.lane3_valid) begin
        uses++;
        if (u_base.coef_word !== u_candidate.coef_word) begin
          mismatch($sformatf("tap used release 1.1 0x%h %s 0x%h", u_base.coef_word, candidate,
                             u_candidate.coef_word));
        end
        if (expected_use.exists(cycle) && u_base.coef_word !== expected_use[cycle]) begin
          reference_error($sformatf("uses tap 0x%h, its memory held 0x%h", u_base.coef_word, expected_use[cycle]));
        end
      end
      expected_use.delete(cycle);
      if (u_base.mul2_valid !== u_candidate.mul2_valid
          || (u_base.mul2_valid && u_base.product !== u_candidate.product)) begin
        mismatch($sformatf("product valid %b 0x%h %s %b 0x%h", u_base.mul2_valid, u_base.product, candidate,
                           u_candidate.mul2_valid, u_candidate.product));
      end
      if (u_base.mul2_valid) begin
        products++;
      end

      // status and cascade outputs in every cycle
      status_cycles++;
      if ({base_ready, base_write_pending, base_coef_done, base_coef_done_bank, base_parity_error, base_sum_valid}
          !== {candidate_ready, candidate_write_pending, candidate_coef_done, candidate_coef_done_bank,
               candidate_parity_error, candidate_sum_valid}) begin
        mismatch($sformatf("ready, write_pending, coef_done, coef_done_bank, parity_error, sum_valid release 1.1 %b %s %b",
                           {base_ready, base_write_pending, base_coef_done, base_coef_done_bank, base_parity_error,
                            base_sum_valid},
                           candidate, {candidate_ready, candidate_write_pending, candidate_coef_done,
                                       candidate_coef_done_bank, candidate_parity_error, candidate_sum_valid}));
      end
      if ({base_sum_i, base_sum_q} !== {candidate_sum_i, candidate_sum_q}) begin
        mismatch($sformatf("cascade output release 1.1 0x%h 0x%h %s 0x%h 0x%h", base_sum_i, base_sum_q, candidate,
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
          expected_i = accumulate(item, 0) + item.cascade_i;
          expected_q = accumulate(item, 1) + item.cascade_q;
          if ({base_sum_i, base_sum_q} !== {expected_i, expected_q}) begin
            reference_error($sformatf("sum 0x%h 0x%h, filter sum 0x%h 0x%h", base_sum_i, base_sum_q, expected_i,
                                      expected_q));
          end
        end
      end
    end
  end

  // SUMMARY
  task automatic finish();
    string reason;
    reason = "";
    $display("coef_slice, release 1.1 against %s, every input and output in the same cycle", candidate);
    $display("outputs %0d, aborted %0d, resets %0d, tag changes %0d, swaps back to a rewritten bank %0d",
             outputs_started, outputs_aborted, resets, tag_changes, swaps_back);
    $display("writes landed %0d, into the tag's bank %0d, between the passes of an output %0d", writes_landed,
             writes_held_bank, writes_between_passes);
    $display("reads %0d, served without the memory %0d; taps used %0d, products %0d, sums %0d, status cycles %0d",
             reads, reads_saved, uses, products, sums, status_cycles);
    if (outputs_aborted == 0 || resets == 0 || swaps_back == 0 || writes_held_bank == 0
        || writes_between_passes == 0 || reads_saved == 0 || sums == 0) begin
      reason = {"the traffic lacks an abort, a reset, a swap back, a write into the tag's bank or between ",
                "passes, a read served without the memory, or a sum"};
    end
    if (outputs_started < output_count) begin
      reason = $sformatf("only %0d of %0d outputs ran before the watchdog", outputs_started, output_count);
    end
    if (reference_errors > 0) begin
      reason = $sformatf("release 1.1 differs from its own memory or the filter sum %0d times", reference_errors);
    end
    if (mismatches > 0 && reason == "") begin
      reason = $sformatf("%0d mismatches in %0d taps used, %0d products and %0d status cycles", mismatches, uses,
                         products, status_cycles);
    end
    if (reason == "") begin
      $display("PASS coef_slice: %s equals release 1.1 in %0d taps used, %0d products, %0d sums and %0d status cycles",
               candidate, uses, products, sums, status_cycles);
    end else begin
      $display("FAIL coef_slice: %s", reason);
    end
    $finish;
  endtask

endmodule
