deliberate test bug: tpc_hold stuck at 1 in the TPC field

--- a/build/eco/src/rtl/sir_tpc.sv
+++ b/build/eco/src/rtl/sir_tpc.sv
@@ -475,7 +475,7 @@
   logic tpc_hold_code;
 
   assign tpc_up        = !detected || quiet_enough;
-  assign tpc_hold_code = settings.tpc_hold && !tpc_first && !detected;
+  assign tpc_hold_code = 1'b1 && !tpc_first && !detected;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
