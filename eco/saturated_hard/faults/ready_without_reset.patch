deliberate test bug: tower_ready is the bare ready register, without the reset term, so it
stays high in the second reset cycle.

--- a/build/saturated_hard/rtl/stream_input.sv
+++ b/build/saturated_hard/rtl/stream_input.sv
@@ -98,7 +98,7 @@
   logic slot_clk;
   logic control_clk;
 
-  assign tower_ready = ready_q & !port_reset;
+  assign tower_ready = ready_q;
   assign take = tower_valid & tower_ready;
 
   // word kinds at the pins
