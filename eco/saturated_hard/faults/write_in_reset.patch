deliberate test bug: a configuration word held in the input register is written while the
block is in reset, so a write taken in the first reset cycle overwrites its table entry or
setting.

--- a/build/saturated_hard/rtl/stream_input.sv
+++ b/build/saturated_hard/rtl/stream_input.sv
@@ -195,7 +195,7 @@
   assign phase_following = sequencer_wait ? phase : phase_step;
 
   // configuration words run once no result is owed
-  assign config_due = held_valid & held_config & (pending == 2'd0) & !reset_active;
+  assign config_due = held_valid & held_config & (pending == 2'd0);
   assign config_write = config_due & !config_q[READ_FLAG];
   assign config_read = config_due & config_q[READ_FLAG] & run;
   assign consume = consume_column | config_write | config_read;
