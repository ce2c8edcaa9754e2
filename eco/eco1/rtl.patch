ECO 1, RTL: the weights in use reset to broadside weights (I = 2,048, Q = 0 in Q2.14) instead of zero.
Applied with patch -p1 to a copy of the sources.

--- a/rtl/mvdr_beamformer.sv
+++ b/rtl/mvdr_beamformer.sv
@@ -74,10 +74,14 @@
     .gated_clk   (active_clk)
   );
 
+  // The weights in use reset to the conventional broadside weights, 1/8 on every element
+  // (I = 2,048, Q = 0 in Q2.14), so that beam samples before the first accepted solve are the
+  // scaled sum of the elements. The shadow set keeps its reset to zero: every swap follows a
+  // solve that has written all eight shadow words.
   always_ff @(posedge active_clk) begin
     for (int e = 0; e < 8; e++) begin
       if (rst) begin
-        active[e] <= 32'd0;
+        active[e] <= {16'sd2048, 16'sd0};
       end else begin
         active[e] <= shadow[e];
       end
