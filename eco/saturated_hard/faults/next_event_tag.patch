deliberate test bug: the result takes its tag straight from the next header bank, which the
next event's H0 has overwritten by the time the result is formed.

--- a/build/saturated_hard/rtl/projection.sv
+++ b/build/saturated_hard/rtl/projection.sv
@@ -237,6 +237,6 @@
   end
 
   assign event_valid = total_valid & total_last;
-  assign event_word = {event_tag, soft_et, hard_et, met_y, met_x};
+  assign event_word = {tag, soft_et, hard_et, met_y, met_x};
 
 endmodule
