deliberate test bug: a write of register 1 sets tpc_hold but never clears it

--- a/build/eco/src/rtl/ctl_decode.sv
+++ b/build/eco/src/rtl/ctl_decode.sv
@@ -347,7 +347,7 @@
       tpc_hold       <= 1'b0;
     end else begin
       restart_target <= ctl_data[7:0];
-      tpc_hold       <= ctl_data[8];
+      tpc_hold       <= tpc_hold | ctl_data[8];
     end
   end
 
