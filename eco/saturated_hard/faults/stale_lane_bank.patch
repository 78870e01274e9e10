deliberate test bug: each lane copies the next header bank one cycle late, through a register
on bank_load, so the first row of an event is classified and weighted with the previous
event's threshold and weights.

--- a/build/saturated_hard/rtl/event_header.sv
+++ b/build/saturated_hard/rtl/event_header.sv
@@ -64,9 +64,15 @@
       .gated_clk(soft_clk)
     );
 
+    logic bank_load_q;
+
+    always_ff @(posedge clk) begin
+      bank_load_q <= bank_load;
+    end
+
     clock_gate u_active_gate (
       .clk(clk),
-      .enable(bank_load),
+      .enable(bank_load_q),
       .test_enable(test_enable),
       .gated_clk(active_clk)
     );
