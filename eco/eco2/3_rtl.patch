Rounding and saturation in the combine: round to nearest, ties up, and saturate
at the truncation register, with the overflow rule unchanged.

diff --git a/rtl/combine.sv b/rtl/combine.sv
index 618ab3d..b5ee022 100644
--- a/rtl/combine.sv
+++ b/rtl/combine.sv
@@ -223,6 +223,8 @@ module combine #(
   logic signed [35:0] shifted;
   logic [24:0]        above;
   logic               outside;
+  logic               round_bit;
+  logic               round_carry;
   logic               overflow_re;
   logic               truncated_valid;
   logic [2:0]         truncated_code;
@@ -236,14 +238,18 @@ module combine #(
     window_q <= window;
   end
 
-  assign shifted = $signed(half) >>> window_q;
-  assign above   = shifted[35:11];
-  assign outside = !(&above) && (|above);
+  assign shifted     = $signed(half) >>> window_q;
+  assign above       = shifted[35:11];
+  assign outside     = !(&above) && (|above);
+  assign round_bit   = window_q != 5'd0 && half[{1'b0, window_q - 5'd1}];
+  assign round_carry = shifted[11:0] == 12'h7FF && round_bit;
 
-  // The rounding and saturation change replaces the logic from half to
-  // truncated, so nothing else may share that cone.
+  // Round to nearest, ties up, and saturate. A half from 2047.5 up to 2048
+  // rounds past the top without being out of range, so it stays at 2047
+  // and raises no overflow.
   always_ff @(posedge gated_clk) begin
-    truncated      <= shifted[11:0];
+    truncated      <= outside ? (half[35] ? 12'h800 : 12'h7FF)
+                              : (round_carry ? 12'h7FF : shifted[11:0] + 12'(round_bit));
     truncated_code <= half_code;
     truncated_lane <= half_lane;
     truncated_last <= half_last;
