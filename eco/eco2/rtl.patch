ECO 2, RTL: a configuration word whose tag (bits [39:36]) is not zero sets no config_valid, so it
writes no register. The tag bits come from the port flops. Applied with patch -p1 to a copy of the sources.

--- a/rtl/mvdr_config.sv
+++ b/rtl/mvdr_config.sv
@@ -31,7 +31,7 @@
   assign address = word_data[47:40];
   assign value = word_data[35:0];
 
-  // Bits 39:36 of a configuration word carry nothing.
+  // Bits 39:36 are the tag, which the framer has checked already.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [3:0] reserved;
   /* verilator lint_on UNUSEDSIGNAL */
--- a/rtl/mvdr_engine.sv
+++ b/rtl/mvdr_engine.sv
@@ -70,6 +70,7 @@
     .scan_en           (scan_en),
     .port_valid        (port_valid),
     .port_type         (port_type),
+    .port_tag          (port_data[39:36]),
     .read_valid        (read_valid),
     .read_slot         (read_slot),
     .read_address      (read_address),
--- a/rtl/mvdr_framer.sv
+++ b/rtl/mvdr_framer.sv
@@ -7,6 +7,7 @@
   input  logic       scan_en,
   input  logic       port_valid,
   input  logic [1:0] port_type,
+  input  logic [3:0] port_tag,            // bits [39:36] of the word in the port flops
   output logic       read_valid,          // transform read for the word in the port flops
   output logic [1:0] read_slot,
   output logic [6:0] read_address,
@@ -128,7 +129,9 @@
       frame_error <= 1'b0;
     end else begin
       word_valid <= accept_word | restart;
-      config_valid <= accept_config;
+      // A configuration word with a nonzero tag is meant for another receiver and is dropped
+      // here, at the one register that every configuration write passes through.
+      config_valid <= accept_config & (port_tag == 4'd0);
       half_start <= accept_word & (slot == 3'd0) & (frame == 8'd128);
       window_close <= accept_word & (slot == 3'd3) & (frame == CLOSE_FRAME) & (block == LAST_BLOCK);
       frame_error <= error;
