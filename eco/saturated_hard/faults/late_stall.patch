deliberate test bug: result_stall is registered once more before it reaches the clock gate
enables, so the pipeline freezes one cycle after the merger stalls.

--- a/build/saturated_hard/rtl/freeze_control.sv
+++ b/build/saturated_hard/rtl/freeze_control.sv
@@ -20,6 +20,12 @@
   end
 
   // every gated group ANDs its own request with run
-  assign run = !result_stall;
+  logic stall_q;
+
+  always_ff @(posedge clk) begin
+    stall_q <= result_stall;
+  end
+
+  assign run = !stall_q;
 
 endmodule
