diff -ruN a/constraints/crossings.sdc b/constraints/crossings.sdc
--- a/constraints/crossings.sdc
+++ b/constraints/crossings.sdc
@@ -1,15 +1,26 @@
 # VCLK TO HCLK
-set vclk_to_hclk [get_cells {u_status_sync.stage1* u_error_sync.stage1* u_bist_fail_sync.stage1*
-  u_bist_start_sync.u_acknowledge_sync.stage1* u_error_clear_sync.u_acknowledge_sync.stage1*}]
-# Status, error, BIST result and request acknowledges enter two-flop synchronisers on hclk. The bound is one vclk
-# period, the shorter clock, so the bits of a word reach their synchroniser within one sampling edge.
+set vclk_to_hclk [get_cells {u_status_sync.stage1* u_bist_fail_sync.stage1*}]
+# The acknowledge synchronisers of the released handshake are bound too while the ECO stage still holds
+# them, before it removes them.
+set vclk_to_hclk [concat $vclk_to_hclk [get_cells -quiet {u_bist_start_sync.u_acknowledge_sync.stage1*
+  u_error_clear_sync.u_acknowledge_sync.stage1*}]]
+set error_to_hclk [get_cells u_error_sync.stage1*]
+# Status and BIST result enter two-flop synchronisers on hclk. The bound is one vclk period, the shorter
+# clock, so the bits of a word reach their synchroniser within one sampling edge.
 set_max_delay 909 -ignore_clock_latency -from [get_clocks vclk] -to $vclk_to_hclk
+# ERROR.bank changes one vclk cycle before the error bits rise and at least one cycle after they fall. A bound
+# of 400 ps keeps 449 ps of that cycle at the synchroniser after 60 ps of vclk skew.
+set_max_delay 400 -ignore_clock_latency -from [get_clocks vclk] -to $error_to_hclk
 # The synchronisers absorb any arrival time, so the crossing has no hold check.
 set_false_path -hold -from [get_clocks vclk] -to $vclk_to_hclk
+set_false_path -hold -from [get_clocks vclk] -to $error_to_hclk
 
 # HCLK TO VCLK
-set hclk_to_vclk [get_cells {u_bist_start_sync.u_request_sync.stage1* u_error_clear_sync.u_request_sync.stage1*}]
-# BIST start and error clear requests enter two-flop synchronisers on vclk, bounded to one vclk period.
+set hclk_to_vclk [get_cells {u_bist_start_sync.u_request_sync.stage1* u_error_clear_sync.u_request_sync.stage1*
+  u_bist_start_sync.u_waiting_sync.stage1* u_error_clear_sync.u_waiting_sync.stage1*}]
+# The request wires of the BIST start and the error clears enter two-flop synchronisers on vclk, bounded to one
+# vclk period. Each level of a wire lasts one hclk period (2,000 ps), so at least 1,091 ps of it reach the
+# first stage, more than a vclk period, and every request is sampled.
 set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to $hclk_to_vclk
 # The synchronisers absorb any arrival time, so the crossing has no hold check.
 set_false_path -hold -from [get_clocks hclk] -to $hclk_to_vclk
