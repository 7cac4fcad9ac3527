Rounding and saturation in the reference model and its Python cross-check, with
window values around each half step in the printout.

diff --git a/model/prach_model_pkg.sv b/model/prach_model_pkg.sv
index 9c5736a..b35b02d 100644
--- a/model/prach_model_pkg.sv
+++ b/model/prach_model_pkg.sv
@@ -12,8 +12,8 @@
 //   phase_step(j)                     24-bit step of frequency index j
 //   fold(octant, c, s, w_re, w_im)    octant fold of one table entry
 //   twiddle(phi, table, w_re, w_im)   twiddle of phase phi from a table as written
-//   window_value(d, w)                12-bit window of a dump, sign-extended
 //   window_overflow(d, w)             dump does not fit the window
+//   window_value(d, w)                12-bit window of a dump, rounded and saturated
 //   fine_correction(left, centre, right)  parabolic correction f
 //   cordic_slope(x_re, x_im)          split-band slope, 12 bits
 //   coarse_bin(delay)                 nearest coarse bin of a delay in sixteenths
@@ -189,16 +189,23 @@ package prach_model_pkg;
   // Combine and fit
   // ------------------------------------------------------------------
 
-  function automatic int window_value(longint dump, int shift);
-    return int'(sign_extend(dump >>> shift, 12));
-  endfunction
-
   function automatic bit window_overflow(longint dump, int shift);
     longint rest;
     rest = dump >>> (shift + 11);
     return rest != 0 && rest != -1;
   endfunction
 
+  // Nearest value, ties towards plus infinity, saturated to 12 bits. Only
+  // the rounding can carry a dump that fits past 2047.
+  function automatic int window_value(longint dump, int shift);
+    longint rounded;
+    if (window_overflow(dump, shift)) begin
+      return (dump < 0) ? -2048 : 2047;
+    end
+    rounded = (shift == 0) ? dump : ((dump >>> (shift - 1)) + 1) >>> 1;
+    return (rounded > 2047) ? 2047 : int'(rounded);
+  endfunction
+
   function automatic int fine_correction(int left, int centre, int right);
     int curvature;
     curvature = 2 * centre - left - right;
diff --git a/scripts/model_check.py b/scripts/model_check.py
index 28c2238..f902547 100755
--- a/scripts/model_check.py
+++ b/scripts/model_check.py
@@ -118,6 +118,26 @@ def twiddle(phi, table):
     return re, im
 
 
+def window(d, w):
+    if not -(1 << 11) <= d >> w < (1 << 11):
+        return (2047 if d >= 0 else -2048), True
+    if w == 0:
+        return d, False
+    return min((d + (1 << (w - 1))) >> w, 2047), False
+
+
+def window_lines():
+    lines = []
+    for w in (0, 1, 2, 7, 13, 24, 31):
+        for whole in (-2049, -2048, -2047, -3, -1, 0, 1, 2, 2046, 2047, 2048):
+            for fraction in (-1, 0, 1):
+                d = (whole << w) + ((1 << w) >> 1) + fraction
+                if -(1 << 35) <= d < (1 << 35):
+                    value, outside = window(d, w)
+                    lines.append(f"model window {w} {d} {value} {int(outside)}")
+    return lines
+
+
 def cordic(x_re, x_im):
     if x_re < 0:
         x, y, z = -x_re, -x_im, 32768
@@ -241,9 +261,9 @@ class Occasion:
 
         def cut(d):
             nonlocal overflow
-            if not -(1 << 11) <= d >> w < (1 << 11):
-                overflow = True
-            return signed(d >> w, 12)
+            value, outside = window(d, w)
+            overflow |= outside
+            return value
 
         self.fits = []
         beats = []
@@ -394,6 +414,7 @@ def main():
     lines = [f"model zc {n} {ZC_COS[n]} {ZC_SIN[n]}" for n in range(SUBCARRIERS)]
     lines += [f"model twiddle {i} {ideal_entry(i):08x}" for i in range(256)]
     lines += cordic_lines()
+    lines += window_lines()
     lines += report("basic", case_basic())
     lines += report("edges", case_edges())
     lines += report("empty", case_empty())
