diff -ruN a/rtl/fp_divider.sv b/rtl/fp_divider.sv
--- a/rtl/fp_divider.sv
+++ b/rtl/fp_divider.sv
@@ -39,9 +39,11 @@
   assign b_inf = (in_b[30:23] == 8'hFF) & (in_b[22:0] == 23'd0);
   assign a_nan = (in_a[30:23] == 8'hFF) & (in_a[22:0] != 23'd0);
   assign b_nan = (in_b[30:23] == 8'hFF) & (in_b[22:0] != 23'd0);
-  assign special_nan = a_nan | b_nan | (a_zero & b_zero) | (a_inf & b_inf);
-  assign special_inf = ~special_nan & (a_inf | b_zero);
-  assign special_zero = ~special_nan & ~special_inf & (a_zero | b_inf);
+  // A divisor that reads as zero gives +0 for every numerator but a NaN, so
+  // that a solve run past an exact convergence keeps its answer.
+  assign special_nan = a_nan | b_nan | (a_inf & b_inf);
+  assign special_inf = ~special_nan & ~b_zero & a_inf;
+  assign special_zero = ~special_nan & ~special_inf & (a_zero | b_inf | b_zero);
 
   // Residual in 28-bit two's complement with 25 fraction bits. The divisor
   // is taken as d/2 in [1/2, 1) and the first residual is a/4, so the
@@ -132,7 +134,7 @@
       quotient <= '0;
       quotient_minus <= '1;
       exponent <= {2'd0, in_a[30:23]} - {2'd0, in_b[30:23]} + 10'd127;
-      sign <= in_a[31] ^ in_b[31];
+      sign <= (in_a[31] ^ in_b[31]) & ~b_zero;
       nan <= special_nan;
       inf <= special_inf;
       zero <= special_zero;
diff -ruN a/rtl/lepe_pkg.sv b/rtl/lepe_pkg.sv
--- a/rtl/lepe_pkg.sv
+++ b/rtl/lepe_pkg.sv
@@ -73,6 +73,8 @@
   // B0 changes only the tiles, so the top and the reduction partition keep A0
   localparam logic [7:0] REVISION = 8'hA0;
   localparam logic [7:0] TILE_REVISION = 8'hB0;
+  // B1 changes only the reduction partition's step-size divide
+  localparam logic [7:0] REDUCTION_REVISION = 8'hA1;
 
   // network tags
   localparam logic [1:0] TAG_BROADCAST = 2'd0;
diff -ruN a/rtl/reduction.sv b/rtl/reduction.sv
--- a/rtl/reduction.sv
+++ b/rtl/reduction.sv
@@ -154,6 +154,7 @@
   // ring node
   ring_node #(
     .KIND       (NODE_REDUCTION),
+    .REVISION   (REDUCTION_REVISION),
     .SNAPSHOTS  (2),
     .HAS_COMMAND(1'b1),
     .HAS_CONTROL(1'b0)
