deliberate test bug: stage 2 detects a tower of 1022 in place of 1023, so a tower of 1022
below the threshold turns hard and a saturated one stays soft.

--- a/build/saturated_hard/rtl/window_lane.sv
+++ b/build/saturated_hard/rtl/window_lane.sv
@@ -102,7 +102,7 @@
   end
 
   // stage 2: weight, a saturated tower always hard
-  assign stage1_saturated = &stage1_energy;
+  assign stage1_saturated = stage1_energy == ET_BITS'(1022);
   assign stage1_class_hard = stage1_hard | stage1_saturated;
 
   assign stage2_enable = stage1_valid & run;
