ECO 1, testbench: +cases=DIR names the folder of the test vectors (tests/cases by default), so that
the copy's testbench reads the copy's vectors.

--- a/tb/mvdr_engine_tb.sv
+++ b/tb/mvdr_engine_tb.sv
@@ -56,6 +56,7 @@
 
   // RUN SETTINGS
   string test_name;
+  string case_root;
   string case_dir;
   real period_ns;
   real half_period_ns;
@@ -682,7 +683,9 @@
       vector_error($sformatf("+lanes=%0d, the design has 1 or 2", lanes));
     if (!(period_ns > 0.0))
       vector_error("+period_ns must be positive");
-    case_dir = {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_dir = {case_root, "/", test_name};
   endtask
 
   // Cycle t runs from the rising edge that starts it to the next one. Its inputs are driven
