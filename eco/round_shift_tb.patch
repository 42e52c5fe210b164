--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=case +case=workload",
       "+test=case +case=all_downlink,boundary",
       "+test=case +case=direct_write,regen_weights",
-      "+test=case +case=averager,uplink_first",
+      "+test=case +case=averager,uplink_first,round_shift",
       "+test=regs,status_div2,config_copy,status_edge",
       "+test=regen,slot_direct",
       "+test=reset_core,reset_together",
