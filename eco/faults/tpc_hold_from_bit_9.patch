deliberate test bug: tpc_hold written from bit 9 of the parameter word

--- a/build/eco/src/rtl/ctl_decode.sv
+++ b/build/eco/src/rtl/ctl_decode.sv
@@ -347,7 +347,7 @@
       tpc_hold       <= 1'b0;
     end else begin
       restart_target <= ctl_data[7:0];
-      tpc_hold       <= ctl_data[8];
+      tpc_hold       <= ctl_data[9];
     end
   end
 
