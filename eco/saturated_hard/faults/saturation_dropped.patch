deliberate test bug: the saturation term is dropped from the stage 2 class, so a saturated
tower below the threshold takes the soft weight again, as in release 1.2.

--- a/build/saturated_hard/rtl/window_lane.sv
+++ b/build/saturated_hard/rtl/window_lane.sv
@@ -103,7 +103,7 @@
 
   // stage 2: weight, a saturated tower always hard
   assign stage1_saturated = &stage1_energy;
-  assign stage1_class_hard = stage1_hard | stage1_saturated;
+  assign stage1_class_hard = stage1_hard;
 
   assign stage2_enable = stage1_valid & run;
 
