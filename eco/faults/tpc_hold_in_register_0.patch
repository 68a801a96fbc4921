deliberate test bug: tpc_hold written by register 0 (SIR target) instead of 1

--- a/build/eco/src/rtl/ctl_decode.sv
+++ b/build/eco/src/rtl/ctl_decode.sv
@@ -336,18 +336,18 @@
   always_ff @(posedge sir_target_clk or negedge rst_n) begin
     if (!rst_n) begin
       sir_target <= '0;
+      tpc_hold   <= 1'b0;
     end else begin
       sir_target <= ctl_data[7:0];
+      tpc_hold   <= ctl_data[8];
     end
   end
 
   always_ff @(posedge restart_target_clk or negedge rst_n) begin
     if (!rst_n) begin
       restart_target <= '0;
-      tpc_hold       <= 1'b0;
     end else begin
       restart_target <= ctl_data[7:0];
-      tpc_hold       <= ctl_data[8];
     end
   end
 
