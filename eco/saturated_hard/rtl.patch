--- a/rtl/window_lane.sv
+++ b/rtl/window_lane.sv
@@ -1,7 +1,8 @@
 // One lane: block sum, classification and weighted tower for three rows, one row a cycle.
 // The block sum is compared by the sign of sum minus threshold, which saves the carry-propagate
 // adder of the sum itself. The weight is picked in a stage of its own, and the 10x8 product is
-// split by weight nibbles over the two stages after it.
+// split by weight nibbles over the two stages after it. A saturated tower (ET field 1023) takes
+// the hard weight at stage 2 whatever its block sum, since its true ET lies anywhere above the clip.
 module window_lane
   import met_pkg::*;
 (
@@ -37,6 +38,8 @@
 
   logic stage1_hard;
   logic [ET_BITS-1:0] stage1_energy;
+  logic stage1_saturated;
+  logic stage1_class_hard;
   logic [WEIGHT_BITS-1:0] stage1_hard_weight;
   logic [WEIGHT_BITS-1:0] stage1_soft_weight;
 
@@ -98,7 +101,10 @@
     stage1_soft_weight <= soft_row;
   end
 
-  // stage 2: weight
+  // stage 2: weight, a saturated tower always hard
+  assign stage1_saturated = &stage1_energy;
+  assign stage1_class_hard = stage1_hard | stage1_saturated;
+
   assign stage2_enable = stage1_valid & run;
 
   clock_gate u_stage2_gate (
@@ -109,9 +115,9 @@
   );
 
   always_ff @(posedge stage2_clk) begin
-    stage2_hard <= stage1_hard;
+    stage2_hard <= stage1_class_hard;
     stage2_energy <= stage1_energy;
-    stage2_weight <= stage1_hard ? stage1_hard_weight : stage1_soft_weight;
+    stage2_weight <= stage1_class_hard ? stage1_hard_weight : stage1_soft_weight;
   end
 
   // stage 3: nibble products
