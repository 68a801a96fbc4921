deliberate test bug: hold code also in the first slot after a gap

--- a/build/eco/src/rtl/sir_tpc.sv
+++ b/build/eco/src/rtl/sir_tpc.sv
@@ -475,7 +475,7 @@
   logic tpc_hold_code;
 
   assign tpc_up        = !detected || quiet_enough;
-  assign tpc_hold_code = settings.tpc_hold && !tpc_first && !detected;
+  assign tpc_hold_code = settings.tpc_hold && !detected;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
