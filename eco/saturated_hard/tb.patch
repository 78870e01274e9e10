--- a/tb/met_tb.sv
+++ b/tb/met_tb.sv
@@ -1,4 +1,4 @@
-// Top-level testbench of bruchsal_met, driven by the scripts in tests/cases
+// Top-level testbench of bruchsal_met, driven by the scripts in build/saturated_hard/tests/cases
 //
 // Design review findings and where they are checked
 //   1 unregistered stall: result-port monitor, stall on first appearance (stalls, reset_stall)
@@ -106,6 +106,7 @@
   // script
   bit [3:0] script_op [$];
   logic [239:0] script_data [$];
+  string script_label [$];
   int pc;
   int replay_pc;
   int replay_left;
@@ -145,6 +146,7 @@
   // expected results
   logic [80:0] expected_word [$];
   bit expected_optional [$];
+  string expected_label [$];
   int mandatory_pending;
 
   // stream tracker
@@ -207,9 +209,11 @@
   bit tower_take;
   bit result_take;
 
+  // Errors are printed rather than raised, so that a run goes on to the error limit and names
+  // every event that it got wrong. A raised error would stop the simulation at the first one.
   function automatic void fail(string message);
     errors++;
-    $error("cycle %0d: %s", cycle, message);
+    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
     if (errors >= ERROR_LIMIT) begin
       $display("BENCH FAIL: %0d errors in %s", errors, test_name);
       $finish;
@@ -225,6 +229,26 @@
 
   // script file
 
+  // the text after a '#' on a line names the line's event or read
+  function automatic string line_label(string text);
+    int first;
+    int last;
+    first = -1;
+    for (int i = 0; i < text.len() && first < 0; i++)
+      if (text[i] == "#")
+        first = i + 1;
+    if (first < 0)
+      return "";
+    while (first < text.len() && text[first] == " ")
+      first++;
+    last = text.len() - 1;
+    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " "))
+      last--;
+    if (last < first)
+      return "";
+    return text.substr(first, last);
+  endfunction
+
   task automatic load_script(string path);
     int file;
     int fields;
@@ -246,6 +270,7 @@
       end
       script_op.push_back(op[3:0]);
       script_data.push_back(data);
+      script_label.push_back(line_label(text));
     end
     $fclose(file);
     if (script_op.size() == 0)
@@ -340,6 +365,7 @@
           OP_EXPECT: begin
             expected_word.push_back(data[80:0]);
             expected_optional.push_back(data[81]);
+            expected_label.push_back(script_label[index]);
             if (!data[81])
               mandatory_pending++;
           end
@@ -448,17 +474,20 @@
     while (expected_word.size() > 0 && expected_optional[0] && expected_word[0] !== word) begin
       void'(expected_word.pop_front());
       void'(expected_optional.pop_front());
+      void'(expected_label.pop_front());
     end
     if (expected_word.size() == 0) begin
       fail($sformatf("extra result word: %s", describe(word)));
       return;
     end
     if (expected_word[0] !== word)
-      fail($sformatf("result mismatch\n  expected %s\n  seen     %s", describe(expected_word[0]), describe(word)));
+      fail($sformatf("result mismatch in %s\n  expected %s\n  seen     %s", expected_label[0], describe(expected_word[0]),
+                     describe(word)));
     if (!expected_optional[0])
       mandatory_pending--;
     void'(expected_word.pop_front());
     void'(expected_optional.pop_front());
+    void'(expected_label.pop_front());
 
     if (!word[80]) begin
       tag = int'(word[79:72]);
@@ -603,6 +632,7 @@
       fail($sformatf("%0d expected results not taken before a reset", mandatory_pending));
     expected_word.delete();
     expected_optional.delete();
+    expected_label.delete();
     mandatory_pending = 0;
     in_event = 0;
     previous_kind = KIND_NONE;
@@ -897,7 +927,7 @@
     finishing = 0;
     finish_at = 0;
 
-    load_script({"tests/cases/", test_name, ".txt"});
+    load_script({"build/saturated_hard/tests/cases/", test_name, ".txt"});
 
     fork
       forever #(period_ns / 2.0) clk = ~clk;
