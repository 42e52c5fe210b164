--- a/design.json
+++ b/design.json
@@ -61,18 +61,19 @@
       "tests/cases"
     ],
     "timescale": "1ns/1ps",
-    "seconds": 20,
+    "seconds": 30,
     "plusargs": [
       "+test=case +case=workload",
       "+test=case +case=all_downlink,boundary",
       "+test=case +case=direct_write,regen_weights",
       "+test=case +case=averager,uplink_first",
-      "+test=regs,status_div2,config_copy",
+      "+test=regs,status_div2,config_copy,status_edge",
       "+test=regen,slot_direct",
       "+test=reset_core,reset_together",
       "+test=reset_div2",
       "+test=reset_div4",
-      "+test=shape_race"
+      "+test=shape_race",
+      "+test=period_end"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/myna_gbf_tb.sv
+++ b/tb/myna_gbf_tb.sv
@@ -427,6 +427,8 @@
   logic [8:0]  cfg_last;
   longint      ref_last_report;
   bit          ref_pending;
+  longint      ref_symbol_end;      // capture edge of the last end-of-symbol report
+  bit          ref_symbol_end_triggered;
   int          ref_drop_count;
   int          ref_regen_count;
   bit          ref_regen_busy = 0;
@@ -558,6 +560,7 @@
     ref_shift = 19;
     ref_prev_dl = 0;
     ref_pending = 0;
+    ref_symbol_end = -1;
     mirror_registers_reset();
     averager_reset();
   endtask
@@ -704,10 +707,26 @@
     end
   endtask
 
-  // slot_dl captured at `edge`, after any slot_start of that edge
-  task automatic reference_dl(input logic dl, input bit slot);
-    if (ref_prev_dl && (!dl || slot))
-      ref_pending = 1;
+  // slot_dl captured at this edge, after any slot_start of that edge.
+  // An end-of-symbol report still sees a period end captured up to six
+  // edges after it. It then starts the regeneration of that period, or has
+  // already started it when an earlier period was pending.
+  task automatic reference_dl(input logic dl, input bit slot, output bit triggered);
+    longint capture;
+    capture = edge_count + 1;
+    triggered = 0;
+    if (ref_prev_dl && (!dl || slot)) begin
+      if (ref_symbol_end >= 0 && capture <= ref_symbol_end + 6) begin
+        if (!ref_symbol_end_triggered) begin
+          reference_regenerate();
+          ref_trigger_edge = ref_symbol_end;
+          ref_symbol_end_triggered = 1;
+          triggered = 1;
+        end
+      end else begin
+        ref_pending = 1;
+      end
+    end
     ref_prev_dl = dl;
   endtask
 
@@ -812,10 +831,15 @@
         ref_peak[side] = average;
     end
 
-    if (prb == cfg_last && ref_pending && ctrl_now()[0]) begin
-      reference_regenerate();
-      ref_trigger_edge = at_edge;
-      triggered = 1;
+    ref_symbol_end = -1;
+    if (prb == cfg_last && ctrl_now()[0]) begin
+      ref_symbol_end = at_edge;
+      ref_symbol_end_triggered = ref_pending;
+      if (ref_pending) begin
+        reference_regenerate();
+        ref_trigger_edge = at_edge;
+        triggered = 1;
+      end
     end
   endtask
 
@@ -973,6 +997,7 @@
     end
     if (req_assert[2]) begin
       rst_div4_n = 0;
+      ref_symbol_end = -1;
       if (div4_to < edge_count)
         div4_from = next_div_edge(edge_count, 4);
       div4_to = NEVER;
@@ -1090,7 +1115,9 @@
     if (!core_in_reset(capture)) begin
       if (slot)
         reference_slot(req_swap);
-      reference_dl(dl_value, slot);
+      reference_dl(dl_value, slot, triggered);
+      if (triggered)
+        last_report_triggered = 1;
       if (sample)
         reference_sample(capture, sample_data);
       if (case_active)
@@ -3535,6 +3562,294 @@
     ok = 1;
   endtask
 
+  // END-OF-SYMBOL REPORT AGAINST A PERIOD END
+  // Every step begins with a start-up, so that no period is pending and
+  // the shadow bank is incomplete. A report at distance 0 of the upper edge
+  // gives a level 1 peak before the end-of-symbol report R1, and another
+  // one after it a level 2 peak before the next end-of-symbol report R2.
+  // The peaks, the level and the bank contents then show which of the two
+  // started the regeneration.
+  localparam int PERIOD_FIRST = -1;
+  localparam int PERIOD_LAST = 14;
+  localparam logic [23:0] POWER_LEVEL1 = 24'h00_1000;
+  localparam logic [23:0] POWER_LEVEL2 = 24'h01_0000;
+
+  int period_outcome[0:1];
+
+  task automatic test_period_end();
+    startup();
+    load_shapes();
+    period_outcome = '{0, 0};
+    for (int kind = 0; kind < 2; kind++)
+      for (int offset = PERIOD_FIRST; offset <= PERIOD_LAST; offset++)
+        period_end_step(kind, offset);
+    $display("period end: regeneration from R1 %0d times, from R2 %0d times", period_outcome[1],
+             period_outcome[0]);
+  endtask
+
+  // Kind 0 ends the period with a slot_start into another downlink slot,
+  // kind 1 with the fall of slot_dl. It is captured `offset` core edges
+  // after the edge that captures R1.
+  task automatic period_end_step(input int kind, input int offset);
+    string what;
+    logic [31:0] status;
+    logic [8:0] edge_prb;
+    logic [8:0] last_prb;
+    longint report_edge;
+    longint end_edge;
+    longint start;
+    bit early;
+    bit seen;
+
+    what = $sformatf("%0d", offset);
+    if (offset >= 0)
+      what = {"+", what};
+    if (kind == 0)
+      what = {"slot_start at D", what};
+    else
+      what = {"slot_dl fall at D", what};
+    early = offset <= 6;
+
+    // known state
+    startup();
+    ref_outputs = 1;
+    wr(A_THRESH0, 32'h0008_0000);
+    wr(A_THRESH0 + 4, 32'h0040_0000);
+    wr(A_THRESH0 + 8, 32'h0200_0000);
+    for (int r = 1; r <= 2; r++)
+      for (int j = 0; j < 8; j++) begin
+        int weight;
+        weight = random_range(64, 127);
+        if (random32() % 2 == 1)
+          weight = -weight;
+        wr(A_WEIGHT + 12'(32 * r + 4 * j), 32'(weight) & 32'hFFF);
+      end
+    wr(A_AVG_CFG, 32'h0000_0800);
+    wr(A_OUT_SHIFT, 24);
+    edge_prb = regs[A_SUBBAND >> 2][24:16] + 9'd1;
+    last_prb = regs[A_LAST_PRB >> 2][8:0];
+
+    // downlink slot with a level 1 peak
+    traffic_on = 1;
+    slot(1, 0);
+    cycles(40);
+    report(POWER_LEVEL1, edge_prb);
+
+    // R1 and the period end
+    to_phase(0);
+    report_edge = edge_count + 4;
+    end_edge = report_edge + offset;
+    fork
+      report(24'h00_0100, last_prb, 0, 0);
+      begin
+        wait_edge(end_edge - 1);
+        if (kind == 0)
+          slot(1, 0);
+        else
+          set_dl(0);
+      end
+    join
+    if (ref_last_report != report_edge)
+      fail($sformatf("bench: %s: R1 captured at edge %0d, not %0d", what, ref_last_report, report_edge));
+    cycles(10);
+    if (ref_regen_busy != early)
+      fail($sformatf("bench: %s: the reference does not follow the trigger rule", what));
+
+    // Polled for 200 core cycles, far longer than the trigger takes to
+    // reach the regenerator and far shorter than a regeneration.
+    seen = 0;
+    start = edge_count;
+    while (edge_count - start < 200 && !seen) begin
+      rd(A_STATUS, status);
+      seen = status[S_RUNNING] === 1;
+      if (status[S_COMPLETE] !== 0)
+        fail($sformatf("%s: shadow_complete reads %b before any regeneration has finished", what,
+                       status[S_COMPLETE]));
+    end
+    $display("%s: R1 captured at edge %0d, period end at edge %0d, regeneration from R1 %0d (expected %0d)",
+             what, report_edge, end_edge, seen, early);
+    if (seen != early) begin
+      if (early)
+        fail($sformatf("%s: R1 started no regeneration, though the period end came at most 6 edges after it",
+                       what));
+      else
+        fail($sformatf("%s: R1 started a regeneration, though the period end came 7 or more edges after it",
+                       what));
+      forget_shadow();
+      period_end_close();
+      return;
+    end
+    regen_seen_running = early;
+
+    // a level 2 peak, then R2
+    report(POWER_LEVEL2, edge_prb);
+    report(24'h00_0100, last_prb);
+    if (early && last_report_triggered)
+      fail($sformatf("bench: %s: R2 restarted the regeneration in the reference", what));
+    if (!early && !last_report_triggered)
+      fail($sformatf("bench: %s: R2 started no regeneration in the reference", what));
+    finish_regeneration(what);
+    check_counters(what);
+    if (ref_level != (early ? 2'd1 : 2'd2))
+      fail($sformatf("bench: %s: level %0d in the reference", what, ref_level));
+
+    // the swap brings in what the regeneration wrote
+    slot_boundary(1);
+    cycles(20);
+    expect_reg(A_STATUS, status_expected(), STATUS_BANK_MASK | (32'h1 << S_COMPLETE),
+               {what, ": swap"});
+    cycles(200);
+    period_end_close();
+    period_outcome[early]++;
+  endtask
+
+  // slot_dl low through the next start-up, so that its first slot_start
+  // ends no period
+  task automatic period_end_close();
+    set_dl(0);
+    traffic_on = 0;
+    drain_outputs();
+  endtask
+
+  // STATUS AND SKIP_COUNT AGAINST CORE EVENTS
+  // Each event is captured at every core edge from 12 before the clk_div2
+  // edge at which s_axi_rvalid rises to 3 after it. Kind 0 is a skipped
+  // swap (SKIP_COUNT), kind 1 a sample 4 cycles after an accepted one
+  // (STATUS.overrun), kind 2 a swap (STATUS.active_bank and, at the first
+  // swap, coef_valid).
+  localparam int STATUS_FIRST = -12;
+  localparam int STATUS_LAST = 3;
+
+  int status_outcome[0:1];
+
+  task automatic test_status_edge();
+    logic [31:0] data;
+    longint offer;
+    int latency;
+    startup();
+    ref_outputs = 1;
+
+    // samples count only after the first slot_start
+    slot(0, 0);
+    cycles(40);
+
+    // read latency, from the offer to s_axi_rvalid
+    to_phase(0);
+    offer = edge_count + 8;
+    wait_edge(offer);
+    rd(A_STATUS, data);
+    // srv_r_edge completes the R handshake, one clk_div2 cycle after rvalid rose
+    latency = int'(srv_r_edge - 2 - offer);
+    $display("status edge: s_axi_rvalid rises %0d core edges after the read is offered", latency);
+
+    status_outcome = '{0, 0};
+    wr(A_CTRL, 32'h1);
+    for (int position = STATUS_FIRST; position <= STATUS_LAST; position++)
+      status_edge_step(0, position, latency);
+    for (int position = STATUS_FIRST; position <= STATUS_LAST; position++)
+      status_edge_step(1, position, latency);
+    wr(A_CTRL, 32'h3);
+    for (int position = STATUS_FIRST; position <= STATUS_LAST; position++)
+      status_edge_step(2, position, latency);
+    $display("status edge: %0d reads with the event, %0d without", status_outcome[1],
+             status_outcome[0]);
+    if (status_outcome[0] == 0 || status_outcome[1] == 0)
+      fail("bench: status edge: the sweep did not reach both outcomes");
+    check_counters("end of the status edge sweep");
+  endtask
+
+  function automatic logic [31:0] status_edge_field(input int kind);
+    case (kind)
+      0: return count16(ref_skip_count);
+      1: return 32'(ref_overrun);
+      default: return {29'h0, ref_coef_valid, 1'b0, ref_active};
+    endcase
+  endfunction
+
+  function automatic logic [31:0] status_edge_read(input int kind, input logic [31:0] data);
+    case (kind)
+      0: return {16'h0, data[15:0]};
+      1: return 32'(data[S_OVERRUN]);
+      default: return {29'h0, data[S_COEF_VALID], 1'b0, data[S_ACTIVE]};
+    endcase
+  endfunction
+
+  task automatic status_edge_step(input int kind, input int position, input int latency);
+    string what;
+    logic [11:0] addr;
+    logic [31:0] data;
+    logic [31:0] shown;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] expected;
+    longint offer;
+    longint event_edge;
+    longint valid_edge;
+
+    case (kind)
+      0: begin
+        what = "skipped swap";
+        addr = A_SKIP_COUNT;
+      end
+      1: begin
+        what = "overrun";
+        addr = A_STATUS;
+        wr(A_STATUS, 32'h1 << S_OVERRUN);
+        expect_reg(A_STATUS, 0, 32'h1 << S_OVERRUN, "status edge: overrun cleared");
+      end
+      default: begin
+        what = "swap";
+        addr = A_STATUS;
+        wr(A_DIRECT_WR, 32'h8000_0000);
+        poll_reg(A_STATUS, 32'h1 << S_COMPLETE, 32'h1 << S_COMPLETE, 400,
+                 "status edge: shadow complete after a commit");
+      end
+    endcase
+    old_value = status_edge_field(kind);
+
+    // the read and the event
+    to_phase(0);
+    offer = edge_count + 24;
+    event_edge = offer + latency + position;
+    fork
+      begin
+        wait_edge(offer);
+        rd(addr, data);
+      end
+      begin
+        if (kind == 1) begin
+          lone_sample(event_edge - 4);
+          lone_sample(event_edge);
+        end else begin
+          wait_edge(event_edge - 1);
+          slot(0, kind == 2);
+        end
+      end
+    join
+    valid_edge = srv_r_edge - 2;
+    new_value = status_edge_field(kind);
+    if (new_value == old_value)
+      fail($sformatf("bench: status edge: the %s changed nothing in the reference", what));
+
+    // shown if captured at least five core edges before s_axi_rvalid rises
+    expected = (event_edge <= valid_edge - 5) ? new_value : old_value;
+    shown = status_edge_read(kind, data);
+    $display("status edge: %s captured at edge %0d, s_axi_rvalid rises at %0d (E - R = %0d): read %0h, expected %0h",
+             what, event_edge, valid_edge, event_edge - valid_edge, shown, expected);
+    if (shown !== expected)
+      fail($sformatf("status edge: %s captured %0d core edges from the clk_div2 edge at which s_axi_rvalid rises: read %0h, expected %0h (%0h before the event, %0h after it)",
+                     what, event_edge - valid_edge, shown, expected, old_value, new_value));
+    status_outcome[expected == new_value]++;
+
+    // settled value
+    cycles(20);
+    rd(addr, data);
+    shown = status_edge_read(kind, data);
+    if (shown !== new_value)
+      fail($sformatf("status edge: %s: reads %0h after the event, expected %0h", what, shown, new_value));
+    cycles(40);
+  endtask
+
   // COUNTER SATURATION
   // Reports in every clk_div4 cycle drop every second one, and slot_starts
   // with swaps off skip every swap.
@@ -3627,9 +3942,10 @@
 
   // One process for each test keeps the simulator's generated code in
   // pieces of a size that compiles quickly.
-  string  test_list[14] = '{"case", "smoke", "regs", "regen", "reset_core", "reset_div2",
+  string  test_list[16] = '{"case", "smoke", "regs", "regen", "reset_core", "reset_div2",
                             "reset_div4", "reset_together", "shape_race", "status_div2",
-                            "slot_direct", "saturate", "saturate_regen", "config_copy"};
+                            "slot_direct", "saturate", "saturate_regen", "config_copy",
+                            "period_end", "status_edge"};
   int     test_id = -1;
   bit     test_done = 0;
 
@@ -3759,6 +4075,24 @@
     end
   end
 
+  initial begin
+    forever begin
+      wait (test_id == 14);
+      test_period_end();
+      test_done = 1;
+      wait (test_id != 14);
+    end
+  end
+
+  initial begin
+    forever begin
+      wait (test_id == 15);
+      test_status_edge();
+      test_done = 1;
+      wait (test_id != 15);
+    end
+  end
+
   task automatic reseed();
     rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     if (rng == 0)
@@ -3796,6 +4130,7 @@
     regen_seen_running = 0;
     regen_seen_cycles = 0;
     last_report_triggered = 0;
+    ref_symbol_end = -1;
     cand_sets = 0;
     cand_active = 0;
     cand_arm = 0;
