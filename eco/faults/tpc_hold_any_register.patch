deliberate test bug: tpc_hold written by a parameter packet of any index

--- a/build/eco/src/rtl/ctl_decode.sv
+++ b/build/eco/src/rtl/ctl_decode.sv
@@ -344,10 +344,16 @@
   always_ff @(posedge restart_target_clk or negedge rst_n) begin
     if (!rst_n) begin
       restart_target <= '0;
-      tpc_hold       <= 1'b0;
     end else begin
       restart_target <= ctl_data[7:0];
-      tpc_hold       <= ctl_data[8];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tpc_hold <= 1'b0;
+    end else if (payload && (packet == PARAMETER)) begin
+      tpc_hold <= ctl_data[8];
     end
   end
 
