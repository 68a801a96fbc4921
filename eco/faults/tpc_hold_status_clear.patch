deliberate test bug: a status clear also clears tpc_hold

--- a/build/eco/src/rtl/ctl_decode.sv
+++ b/build/eco/src/rtl/ctl_decode.sv
@@ -344,10 +344,18 @@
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
+    end else if (parameter_write[1]) begin
+      tpc_hold <= ctl_data[8];
+    end else if (status_clear) begin
+      tpc_hold <= 1'b0;
     end
   end
 
