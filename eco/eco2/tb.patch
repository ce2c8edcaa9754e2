ECO 2, testbench: the framing tracker ignores configuration words with a nonzero tag, so that a tagged
freeze word does not change the freeze bit it expects at a close, and it reports how many it saw.

--- a/tb/mvdr_engine_tb.sv
+++ b/tb/mvdr_engine_tb.sv
@@ -146,6 +146,7 @@
   int frame_errors_early_start;
   int frame_errors_missing_start;
   int config_writes;
+  int tagged_words;
   int steering_applies;
   int shift_writes;
   int freeze_writes;
@@ -328,7 +329,12 @@
     end
   endfunction
 
-  function automatic void apply_config(logic [7:0] address, logic value_bit);
+  // A word with a nonzero tag is for another receiver and changes nothing
+  function automatic void apply_config(logic [7:0] address, logic [3:0] tag, logic value_bit);
+    if (tag != 4'd0) begin
+      tagged_words++;
+      return;
+    end
     config_writes++;
     case (address)
       8'h08: steering_applies++;
@@ -343,7 +349,8 @@
 
   // One pin cycle of input through the framing rules. A word at a cycle with the internal
   // reset active is dropped, and the reset clears every prediction still in flight.
-  function automatic void track_input(int cycle, logic valid, logic [1:0] kind, logic [7:0] address, logic value_bit);
+  function automatic void track_input(int cycle, logic valid, logic [1:0] kind, logic [7:0] address,
+                                      logic [3:0] tag, logic value_bit);
     bit sample_word;
     bit start_word;
     bit config_word;
@@ -367,7 +374,7 @@
         advance_slot();
       end
       else if (config_word)
-        apply_config(address, value_bit);
+        apply_config(address, tag, value_bit);
       return;
     end
 
@@ -401,7 +408,7 @@
         frame_errors_early_start++;
       end
       else if (config_word)
-        apply_config(address, value_bit);
+        apply_config(address, tag, value_bit);
     end
 
     if (offending) begin
@@ -643,6 +650,7 @@
              frame_errors_missing_start);
     $display("INFO configuration words %0d: steering applies %0d, shift writes %0d, freeze writes %0d",
              config_writes, steering_applies, shift_writes, freeze_writes);
+    $display("INFO tagged configuration words outside sample slots %0d", tagged_words);
 
     if (vectors_ok && !armed)
       violation(run_cycles, "the run never reset the design, so nothing was compared");
@@ -731,7 +739,7 @@
         resets++;
 
       observe(cycle, next_rst_n);
-      track_input(cycle, next_valid, next_type, next_data[47:40], next_data[0]);
+      track_input(cycle, next_valid, next_type, next_data[47:40], next_data[39:36], next_data[0]);
 
       rst_n = next_rst_n;
       in_valid = next_valid;
@@ -800,6 +808,7 @@
     frame_errors_early_start = 0;
     frame_errors_missing_start = 0;
     config_writes = 0;
+    tagged_words = 0;
     steering_applies = 0;
     shift_writes = 0;
     freeze_writes = 0;
