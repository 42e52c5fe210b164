--- a/rtl/myna_coef_bank.v
+++ b/rtl/myna_coef_bank.v
@@ -112,11 +112,22 @@
     end
   end
 
+  // The averager samples the flag on clk_div4, so it is set only at core
+  // edges that are not clk_div4 edges, as the slot toggle below. A period
+  // end captured in the last core cycle of a clk_div4 cycle waits one
+  // cycle. The trigger's toggle changes at clk_div4 edges, so the clear
+  // never falls in that last cycle.
+  reg period_waiting;
+
   always @(posedge clk or negedge arst_n) begin
     if (!arst_n) begin
       period_pending <= 1'b0;
-    end else if (period_end) begin
+      period_waiting <= 1'b0;
+    end else if (phase == 2'd3) begin
+      period_waiting <= period_waiting | period_end;
+    end else if (period_end || period_waiting) begin
       period_pending <= 1'b1;
+      period_waiting <= 1'b0;
     end else if (trigger_toggle != trigger_seen) begin
       period_pending <= 1'b0;
     end
@@ -183,11 +194,13 @@
   end
 
   // The shadow bank only becomes less busy while a write waits, so a write
-  // that can drain now is reported free to the clk_div2 side at once.
+  // that can drain now is reported free to the clk_div2 side at once. The
+  // flag changes only at core edges that are not clk_div2 edges, which are
+  // also the edges after a take, so clk_div2 never samples it as it changes.
   always @(posedge clk or negedge arst_n) begin
     if (!arst_n) begin
       wr_full <= 1'b0;
-    end else begin
+    end else if (!phase[0]) begin
       wr_full <= hold_valid_next && hold_data_next && bank_busy[!active_bank];
     end
   end
--- a/rtl/myna_gbf.v
+++ b/rtl/myna_gbf.v
@@ -71,12 +71,16 @@
 
   // CORE TO REGISTERS
   wire        st_phase_error;
-  wire        st_overrun;
-  wire [7:0]  st_parity;
-  wire        st_active_bank;
-  wire        st_shadow_complete;
-  wire        st_coef_valid;
-  wire [15:0] st_skip_count;
+  wire        overrun;
+  wire [7:0]  parity;
+  wire        shadow_complete;
+  wire [15:0] skip_count;
+  reg         st_overrun;
+  reg  [7:0]  st_parity;
+  reg         st_active_bank;
+  reg         st_shadow_complete;
+  reg         st_coef_valid;
+  reg  [15:0] st_skip_count;
   wire        wr_full;
   wire        period_pending;
   wire        slot_toggle;
@@ -260,7 +264,7 @@
     .word_written       (word_written),
     .word_index         (word_index),
     .clear_overrun      (clr_overrun),
-    .overrun            (st_overrun)
+    .overrun            (overrun)
   );
 
   myna_hist_ram u_hist_a (
@@ -359,9 +363,9 @@
     end
 
     if (SLICES < 8) begin : g_parity_pad
-      assign st_parity = {{(8-SLICES){1'b0}}, parity_error};
+      assign parity = {{(8-SLICES){1'b0}}, parity_error};
     end else begin : g_parity_full
-      assign st_parity = parity_error;
+      assign parity = parity_error;
     end
   endgenerate
 
@@ -415,12 +419,32 @@
     .coef_valid      (coef_valid),
     .setting         (setting),
     .out_shift       (out_shift),
-    .shadow_complete (st_shadow_complete),
-    .skip_count      (st_skip_count)
+    .shadow_complete (shadow_complete),
+    .skip_count      (skip_count)
   );
 
-  assign st_active_bank = active_bank;
-  assign st_coef_valid  = coef_valid;
+  // STATUS COPIES
+  // clk_div2 reads them, so they change only at core edges that are not
+  // clk_div2 edges. A zero-delay simulation would otherwise give the
+  // clk_div2 registers the new value at a common edge, where the silicon
+  // gives the old one.
+  always @(posedge clk or negedge core_arst_n) begin
+    if (!core_arst_n) begin
+      st_active_bank     <= 1'b0;
+      st_coef_valid      <= 1'b0;
+      st_shadow_complete <= 1'b0;
+      st_skip_count      <= 16'd0;
+      st_overrun         <= 1'b0;
+      st_parity          <= 8'd0;
+    end else if (!phase[0]) begin
+      st_active_bank     <= active_bank;
+      st_coef_valid      <= coef_valid;
+      st_shadow_complete <= shadow_complete;
+      st_skip_count      <= skip_count;
+      st_overrun         <= overrun;
+      st_parity          <= parity;
+    end
+  end
 
   // LEAKAGE AVERAGER
   myna_leak_avg u_leak_avg (
