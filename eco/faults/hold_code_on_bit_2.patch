deliberate test bug: hold given as 10, cleared on bit 3 instead of bit 2

--- a/build/eco/src/rtl/sir_tpc.sv
+++ b/build/eco/src/rtl/sir_tpc.sv
@@ -484,7 +484,7 @@
     end else begin
       tpc_valid <= tpc_step[4];
       if (tpc_step[4]) begin
-        tpc_data <= {tpc_user, tpc_slot, tpc_up && !tpc_hold_code, tpc_up, detected, tpc_first};
+        tpc_data <= {tpc_user, tpc_slot, tpc_up, tpc_up && !tpc_hold_code, detected, tpc_first};
       end
     end
   end
