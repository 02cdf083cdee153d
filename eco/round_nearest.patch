--- a/rtl/lane/loop_correction.sv
+++ b/rtl/lane/loop_correction.sv
@@ -46,9 +46,9 @@
     endcase
   end
 
-  // interpolation, truncated by the shift
+  // interpolation, rounded to nearest
   assign product = {5'd0, slope} * {4'd0, fraction};
-  assign drop = 4'(product >> 5);
+  assign drop = 4'((product + 9'd16) >> 5);
 
   assign correction = distance[9] ? 6'd0 : base - {2'd0, drop};
 
