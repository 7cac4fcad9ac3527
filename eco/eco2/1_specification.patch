Rounding and saturation in the specification and interface: the window rule,
STATUS.overflow and WINDOW.

diff --git a/doc/interface.rst b/doc/interface.rst
index 9c3d90e..b786106 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -273,7 +273,8 @@ contents. The registers are listed below.
    0x000        ID           RO      31:24 0x45, 23:16 0x50, 15:8 version 1, 7:0 lane count (6)
    0x001        CONTROL      RW      0 enable: the sample port may open for the next occasion
    0x002        ROOT         RW      7:0 root u0 of root 0, 15:8 root u1 of root 1
-   0x003        WINDOW       RW      4:0 shift w of the combine's 12-bit window
+   0x003        WINDOW       RW      4:0 shift w of the combine's 12-bit window, which rounds and
+                                     saturates
    0x004        SNAP_SEL     RW      3:0 stream, 6:4 lane of the snapshot
    0x005        TABLE_SEL    RW      2:0 lane whose table a TABLE read returns
    0x008        STATUS       RO/W1C  1:0 phase (0 idle, 1 ingest, 2 evaluation), 4 short, 5 long,
@@ -287,8 +288,15 @@ contents. The registers are listed below.
                                      goes to every lane's table, a read comes from lane TABLE_SEL
    ===========  ===========  ======  ===================================================================
 
-``WINDOW`` applies to every dump after the write, so it should be written between occasions. A
-status event in the same cycle as the write that clears its bit leaves the bit set. A dropped beat
+``WINDOW`` applies to every dump after the write, so it should be written between occasions. The
+window divides each half of a dump d by 2^w, rounds to the nearest integer with ties towards plus
+infinity, and saturates the result to 12 bits (specification, section 2.6).
+
+``STATUS.overflow`` is set by a dump with a half out of range, where (d >>> (w + 11)) is neither 0
+nor -1. Such a half saturates to 2047 or -2048 by its sign. A half from 2047.5 * 2^w up to
+2048 * 2^w is in range and gives 2047 without setting the flag.
+
+A status event in the same cycle as the write that clears its bit leaves the bit set. A dropped beat
 in the same cycle as a write of ``DROPPED`` leaves the count at 1.
 
 The snapshot loads each full-width dump of the lane and stream named by ``SNAP_SEL`` and holds it
diff --git a/doc/specification.rst b/doc/specification.rst
index 8ba4e86..4a809de 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -122,13 +122,22 @@ halves. No sum can overflow, because abs(p) * abs(w) < 2^11.5 * 2^15 and 139 of
 2.6 Combine
 -----------
 
-The combine takes every dump d (36 bits, real and imaginary alike) through one 12-bit window:
+The combine takes every dump d (36 bits, real and imaginary alike) through one 12-bit window of
+shift w, from the register ``WINDOW``. The window rounds to the nearest value, ties towards plus
+infinity:
 
-    t = (d >>> w)[11:0],
+    r = floor(d / 2^w + 1/2),
 
-with w from the register ``WINDOW``. A half is out of range where its shifted value does not fit
-12 bits, that is where (d >>> (w + 11)) is neither 0 nor -1. A dump with either half out of range
-sets ``STATUS.overflow``, and split-band dumps count like all others.
+which is d itself for w = 0. In integers r is (d >>> w) plus bit w - 1 of d. A half is out of range
+where (d >>> (w + 11)) is neither 0 nor -1. The window value t is then
+
+- 2047 for a positive half out of range and -2048 for a negative one,
+- 2047 for a half in range whose r is 2048, which happens only for d / 2^w from 2047.5 up to 2048,
+- r otherwise.
+
+A dump with either half out of range sets ``STATUS.overflow``, and split-band dumps count like all
+others. A half that only the rounding carries to 2048 is in range and does not set it, because 2047
+is then the nearest value that the window holds.
 
 For a zoom job the power summed over the 16 streams is P = sum(t_re^2 + t_im^2), unsigned, at most
 2^27. For a split-band job, with L the lower and U the upper half of one stream, the cross product
@@ -1080,6 +1089,17 @@ Lanes send their dumps to the combine at their full 36 bits. The combine passes
 one truncation point and then one multiplier, with a register between them. At the truncation point
 ``STATUS.overflow`` records any dump that does not fit the window, and the snapshot register keeps
 the full-width dump of the lane and stream named by ``SNAP_SEL``. Every dump bit therefore stays in
-the netlist up to the truncation point. The second change is one cone of rounding and saturation
-that ends at the truncation register, with no multiplier and no new flop inside it, which keeps its
-equivalence proof clear of multiplier cones.
+the netlist up to the truncation point.
+
+The base design's window is the truncation t = (d >>> w)[11:0], which wraps a half out of range.
+The second change replaces it with the rounding and saturation of section 2.6. It is one cone that
+ends at the truncation register and reuses the base design's shifted half and out-of-range term,
+with no multiplier and no new flop inside it, which keeps its equivalence proof clear of multiplier
+cones::
+
+    round_bit   = w != 0 && half[w - 1]
+    round_carry = shifted[11:0] == 2047 && round_bit
+    t           = outside ? (half[35] ? -2048 : 2047) : (round_carry ? 2047 : shifted[11:0] + round_bit)
+
+``STATUS.overflow`` keeps the base rule (the term ``outside``), so the rounding never sets it, and
+the snapshot register still holds the full-width dump.
