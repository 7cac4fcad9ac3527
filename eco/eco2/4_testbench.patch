Rounding and saturation in the testbench: the rounding run, directed window
values in the combine unit bench, and the regenerated model printout.

diff --git a/design.json b/design.json
index c9ea06c..8cbd9d8 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=crossing +seed=7",
       "+test=slow +seed=8",
       "+test=window +seed=9",
-      "+test=priority +seed=10"
+      "+test=priority +seed=10",
+      "+test=rounding +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/elster_prach_tb.sv b/tb/elster_prach_tb.sv
index 55f5a1d..9574e8b 100644
--- a/tb/elster_prach_tb.sv
+++ b/tb/elster_prach_tb.sv
@@ -2300,6 +2300,126 @@ module elster_prach_tb;
     check_status("window steps");
   endtask
 
+  // ------------------------------------------------------------------
+  // Rounding and saturation
+  // ------------------------------------------------------------------
+
+  // Sample whose product at subcarrier 0, where the reference is 32767,
+  // is the given value.
+  task automatic sample_for(input int value, output logic [15:0] sample);
+    for (int x = 32 * value - 64; x <= 32 * value + 64; x++) begin
+      if (x >= -32768 && x <= 32767 && ((longint'(x) * 32767) >>> 20) == longint'(value)) begin
+        sample = 16'(x);
+        return;
+      end
+    end
+    fail($sformatf("no sample gives the product %0d", value));
+    sample = 16'h0;
+  endtask
+
+  // Only subcarrier 0 carries a sample, and its twiddle is TABLE entry 0
+  // in every job, so every zoom dump of stream s is p_s * C with S = 0.
+  // The window therefore sees the same chosen values in every job.
+  // levels holds p of the real and imaginary product of each stream, and
+  // windowed the values that the case is written for.
+  task automatic level_occasion(input int shift, input int c, input int levels[$], input int windowed[$],
+                                output occasion occ);
+    logic [15:0] sample_re;
+    logic [15:0] sample_im;
+    longint      re;
+    longint      im;
+    int          stream;
+    int          bin;
+    int          root_choice;
+
+    occ = new();
+    occ.root[0] = random_root();
+    occ.root[1] = random_root();
+    occ.table_word[0] = {16'd0, 16'(c)};
+    for (stream = 0; stream < STREAMS; stream++) begin
+      sample_for(levels[(2 * stream) % levels.size()], sample_re);
+      sample_for(levels[(2 * stream + 1) % levels.size()], sample_im);
+      for (int k = 0; k < SUBCARRIERS; k++) begin
+        occ.add_sample(stream, (k == 0) ? {sample_im, sample_re} : 32'd0);
+      end
+    end
+    root_choice = random_range(0, 1);
+    bin = random_range(0, 138);
+    occ.add_candidate(candidate_beat(bin, root_choice, 1'b0, 1'b1, 1'b0));
+    occ.window = shift;
+    occ.compute();
+
+    for (stream = 0; stream < STREAMS; stream++) begin
+      occ.zoom_dump(0, random_range(-8, 8), stream, re, im);
+      if (window_value(re, shift) != windowed[(2 * stream) % windowed.size()]
+          || window_value(im, shift) != windowed[(2 * stream + 1) % windowed.size()]) begin
+        fail($sformatf("window %0d stream %0d: model gives %0d and %0d for dumps %0d and %0d", shift, stream,
+                       window_value(re, shift), window_value(im, shift), re, im));
+      end
+    end
+  endtask
+
+  task automatic run_levels(input occasion occ, input string where);
+    u_ring.write(REG_TABLE, occ.table_word[0]);
+    configure(occ);
+    run_occasion(occ, 1, 0, where);
+  endtask
+
+  task automatic test_rounding();
+    occasion occ;
+    int      lane;
+
+    read_lanes();
+    load_table();
+
+    // Ties at shift 13, where C = 2.5 * 2^13 makes every odd p a half
+    // step: 2047.5 stays at 2047 without overflow, -2047.5 and -2.5 round
+    // up. The snapshot keeps the full dump.
+    level_occasion(13, 20480, '{819, -819, 819, -819, 1, -1, 401, -401, 819, -819, 818, -818},
+                         '{2047, -2047, 2047, -2047, 3, -2, 1003, -1002, 2047, -2047, 2045, -2045}, occ);
+    if (occ.overflow) begin
+      fail("model shows overflow for 2047.5");
+    end
+    lane = random_range(1, lanes - 1);
+    u_ring.write(REG_SNAP_SEL, {25'd0, 3'(lane), 4'd0});
+    run_levels(occ, "ties");
+    check_snapshot(occ, lane, 0);
+    check_status("ties");
+
+    // saturation at both ends, with overflow
+    level_occasion(13, 20480, '{820, -820, 819, -820, 1023, -1024, -819, 819},
+                         '{2047, -2048, 2047, -2048, 2047, -2048, -2047, 2047}, occ);
+    if (!occ.overflow) begin
+      fail("model shows no overflow for 2050");
+    end
+    run_levels(occ, "saturation");
+    check_status("saturation");
+
+    // no rounding at shift 0, and the full range fits
+    level_occasion(0, 2, '{1023, -1024, 511, -511, 1, -1},
+                         '{2046, -2048, 1022, -1022, 2, -2}, occ);
+    run_levels(occ, "shift 0");
+    check_status("shift 0");
+
+    // shift 16, where C = 2^14 makes quarter steps: 255.5 and 255.75 go to
+    // 256, 255.25 to 255, -255.5 to -255 and -255.75 to -256
+    level_occasion(16, 16384, '{1022, -1022, 1023, -1023, 1021, -1021, 2, -2},
+                         '{256, -255, 256, -256, 255, -255, 1, 0}, occ);
+    run_levels(occ, "shift 16");
+    check_status("shift 16");
+
+    // one above the largest value at shift 0 overflows
+    level_occasion(0, 3, '{683, -683, 682, -682},
+                         '{2047, -2048, 2046, -2046}, occ);
+    if (!occ.overflow) begin
+      fail("model shows no overflow for 2049");
+    end
+    run_levels(occ, "shift 0 overflow");
+    check_status("shift 0 overflow");
+
+    u_ring.write(REG_TABLE, table_value[0]);
+  endtask
+
   // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
@@ -2340,6 +2460,7 @@ module elster_prach_tb;
         test_combine_window();
       end
       "priority":     test_priority();
+      "rounding":     test_rounding();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/unit/combine_tb.sv b/tb/unit/combine_tb.sv
index 40edfa2..f0b8ec0 100644
--- a/tb/unit/combine_tb.sv
+++ b/tb/unit/combine_tb.sv
@@ -6,6 +6,9 @@
 
 module combine_tb;
 
+  import prach_model_pkg::window_value;
+  import prach_model_pkg::window_overflow;
+
   parameter int LANES  = 4;
   parameter int ROUNDS = 24;
 
@@ -91,15 +94,11 @@ module combine_tb;
   bit        ignore            = 1'b0;
 
   function automatic longint windowed(bit [35:0] value, int shift);
-    longint shifted;
-    shifted = longint'($signed(value)) >>> shift;
-    return longint'($signed(shifted[11:0]));
+    return longint'(window_value(longint'($signed(value)), shift));
   endfunction
 
   function automatic bit outside(bit [35:0] value, int shift);
-    longint shifted;
-    shifted = longint'($signed(value)) >>> (shift + 11);
-    return shifted != 0 && shifted != -1;
+    return window_overflow(longint'($signed(value)), shift);
   endfunction
 
   function automatic bit [35:0] draw_value(int shift);
@@ -116,11 +115,75 @@ module combine_tb;
       7:          return 36'({$urandom(), $urandom()});
       default:    level = longint'($urandom_range(0, 200)) - 100;
     endcase
-    low   = shift == 0 ? 0 : longint'({$urandom(), $urandom()}) & ((longint'(1) << shift) - 1);
+    if (shift == 0) begin
+      low = 0;
+    end else if ($urandom_range(0, 3) == 0) begin
+      low = (longint'(1) << (shift - 1)) + longint'($urandom_range(0, 2)) - 1;
+    end else begin
+      low = longint'({$urandom(), $urandom()}) & ((longint'(1) << shift) - 1);
+    end
     value = (level <<< shift) + low;
     return value[35:0];
   endfunction
 
+  // ------------------------------------------------------------------
+  // Directed window values
+  // ------------------------------------------------------------------
+
+  // fraction of a dump below its window's lowest bit
+  localparam int WHOLE = 0;
+  localparam int BELOW = 1;
+  localparam int HALF  = 2;
+  localparam int ABOVE = 3;
+
+  typedef struct {
+    int shift;
+    int whole;
+    int fraction;
+    int expected;
+    bit flag;
+  } probe_t;
+
+  function automatic bit [35:0] probe_value(probe_t probe);
+    longint value;
+    longint half_step;
+    half_step = longint'(1) <<< probe.shift >>> 1;
+    value = longint'(probe.whole) <<< probe.shift;
+    case (probe.fraction)
+      BELOW:   value = value + half_step - 1;
+      HALF:    value = value + half_step;
+      ABOVE:   value = value + half_step + 1;
+      default: value = value;
+    endcase
+    return value[35:0];
+  endfunction
+
+  // Pairs of real and imaginary values with their expected window value
+  // and overflow, written out by hand.
+  probe_t probes[$] = '{
+    '{0,     1000, WHOLE,  1000, 0}, '{0,    -1000, WHOLE, -1000, 0},
+    '{0,     2047, WHOLE,  2047, 0}, '{0,    -2048, WHOLE, -2048, 0},
+    '{0,     2048, WHOLE,  2047, 1}, '{0,    -2049, WHOLE, -2048, 1},
+    '{1,        0, HALF,      1, 0}, '{1,       -1, HALF,      0, 0},
+    '{1,        5, HALF,      6, 0}, '{1,       -6, HALF,     -5, 0},
+    '{4,      100, BELOW,   100, 0}, '{4,     -101, BELOW,  -101, 0},
+    '{4,      100, HALF,    101, 0}, '{4,     -101, HALF,   -100, 0},
+    '{4,      100, ABOVE,   101, 0}, '{4,     -101, ABOVE,  -100, 0},
+    '{13,    2046, HALF,   2047, 0}, '{13,   -2048, HALF,  -2047, 0},
+    '{13,    2047, BELOW,  2047, 0}, '{13,   -2048, BELOW, -2048, 0},
+    '{13,    2047, HALF,   2047, 0}, '{13,   -2048, ABOVE, -2047, 0},
+    '{13,    2047, ABOVE,  2047, 0}, '{13,   -2048, WHOLE, -2048, 0},
+    '{13,    2048, WHOLE,  2047, 1}, '{13,   -2049, ABOVE, -2048, 1},
+    '{13,    2047, HALF,   2047, 0}, '{13,   -2049, HALF,  -2048, 1},
+    '{24,       0, HALF,      1, 0}, '{24,      -1, HALF,      0, 0},
+    '{24,    1500, ABOVE,  1501, 0}, '{24,   -1500, BELOW, -1500, 0},
+    '{24,    2047, HALF,   2047, 0}, '{24,   -2048, WHOLE, -2048, 0},
+    '{31,      15, HALF,     16, 0}, '{31,     -16, HALF,    -15, 0},
+    '{31,      15, BELOW,    15, 0}, '{31,     -16, WHOLE,   -16, 0}
+  };
+
+  int probes_checked = 0;
+
   // ------------------------------------------------------------------
   // Stimulus
   // ------------------------------------------------------------------
@@ -239,6 +302,72 @@ module combine_tb;
     end
   endtask
 
+  // One split-band job of one slot on lane 0 for each pair. Its lower half
+  // is (2^w, 0), which the window turns into exactly (1, 0), so the cross
+  // product returns the window values of the upper half with their signs.
+  // Both halves load the snapshot, the upper half last and at full width.
+  task automatic run_probes();
+    probe_t    re;
+    probe_t    im;
+    bit [19:0] probe_tag;
+    bit [35:0] one;
+    int        stream;
+
+    snap_lane = 3'd0;
+    for (int index = 0; index + 1 < probes.size(); index += 2) begin
+      re = probes[index];
+      im = probes[index + 1];
+      if (re.shift != im.shift) begin
+        $error("probe pair %0d has two shifts", index / 2);
+        errors++;
+      end
+      window      = 5'(re.shift);
+      stream      = (index / 2) % 16;
+      snap_stream = 4'(stream);
+      probe_tag   = 20'($urandom());
+      one         = 36'(longint'(1) <<< re.shift);
+
+      @(negedge clk);
+      dump_valid     = '0;
+      dump_valid[0]  = 1'b1;
+      dump_lo[0]     = 1'b1;
+      dump_last[0]   = 1'b0;
+      dump_stream[0] = 4'(stream);
+      dump_tag[0]    = probe_tag;
+      dump_re[0]     = one;
+      dump_im[0]     = '0;
+      snapshot_model = {36'd0, one};
+      @(negedge clk);
+      dump_valid = '0;
+      gap();
+
+      @(negedge clk);
+      dump_valid[0]  = 1'b1;
+      dump_lo[0]     = 1'b0;
+      dump_last[0]   = 1'b1;
+      dump_re[0]     = probe_value(re);
+      dump_im[0]     = probe_value(im);
+      snapshot_model = {probe_value(im), probe_value(re)};
+      overflow_expected += int'(re.flag || im.flag);
+      expected.push_back('{split: 1'b1, tag: probe_tag, re: longint'(re.expected), im: longint'(im.expected)});
+      @(negedge clk);
+      dump_valid = '0;
+      dump_re    = {LANES{36'hBAD_BAD_BAD}};
+      dump_im    = {LANES{36'hBAD_BAD_BAD}};
+      gap();
+
+      // the model agrees with the values written out above
+      if (windowed(probe_value(re), re.shift) != re.expected || outside(probe_value(re), re.shift) != re.flag
+          || windowed(probe_value(im), im.shift) != im.expected || outside(probe_value(im), im.shift) != im.flag) begin
+        $error("model disagrees with probe pair %0d", index / 2);
+        errors++;
+      end
+      dumps_sent     += 2;
+      snapshot_loads += 2;
+      probes_checked += 2;
+    end
+  endtask
+
   // ------------------------------------------------------------------
   // Result and pulse checks
   // ------------------------------------------------------------------
@@ -315,6 +444,7 @@ module combine_tb;
     void'($urandom(seed));
 
     reset_all(4);
+    run_probes();
     for (int count = 0; count < ROUNDS; count++) begin
       round(1'b0);
     end
@@ -332,13 +462,13 @@ module combine_tb;
       $error("%0d job results missing", expected.size());
       errors++;
     end
-    if (results_checked == 0 || snapshot_loads == 0 || overflow_expected == 0) begin
-      $error("weak run: %0d results, %0d snapshot loads, %0d overflows",
-             results_checked, snapshot_loads, overflow_expected);
+    if (results_checked == 0 || snapshot_loads == 0 || overflow_expected == 0 || probes_checked != probes.size()) begin
+      $error("weak run: %0d results, %0d snapshot loads, %0d overflows, %0d probes",
+             results_checked, snapshot_loads, overflow_expected, probes_checked);
       errors++;
     end
-    $display("combine_tb LANES=%0d seed=%0d: %0d dumps, %0d job results, %0d snapshot checks (%0d loads), %0d overflows after the last reset",
-             LANES, seed, dumps_sent, results_checked, snapshots_checked, snapshot_loads, overflow_seen);
+    $display("combine_tb LANES=%0d seed=%0d: %0d dumps, %0d window probes, %0d job results, %0d snapshot checks (%0d loads), %0d overflows after the last reset",
+             LANES, seed, dumps_sent, probes_checked, results_checked, snapshots_checked, snapshot_loads, overflow_seen);
     if (errors != 0) begin
       $fatal(1, "combine_tb FAIL: %0d errors", errors);
     end
diff --git a/tb/unit/model_tb.sv b/tb/unit/model_tb.sv
index e0ff1e2..adda9d3 100644
--- a/tb/unit/model_tb.sv
+++ b/tb/unit/model_tb.sv
@@ -195,16 +195,28 @@ module model_tb;
 
   function automatic void check_window();
     int shift;
+    int tie;
     shift = (wrong == "window") ? 2 : 3;
+    tie = (wrong == "window") ? -3 : -2;
     check(window_value(longint'(2047) <<< 3, shift) == 2047 && !window_overflow(longint'(2047) <<< 3, shift),
           "largest positive value fits");
-    check(window_value(longint'(2048) <<< 3, 3) == -2048 && window_overflow(longint'(2048) <<< 3, 3),
-          "one above wraps and overflows");
+    check(window_value(longint'(2048) <<< 3, 3) == 2047 && window_overflow(longint'(2048) <<< 3, 3),
+          "one above saturates and overflows");
     check(window_value(-(longint'(2048) <<< 3), 3) == -2048 && !window_overflow(-(longint'(2048) <<< 3), 3),
           "most negative value fits");
-    check(window_overflow(-(longint'(2048) <<< 3) - 1, 3), "one below overflows");
-    check(window_value(-1, 5) == -1 && !window_overflow(-1, 31), "shift rounds towards minus infinity");
-    check(window_value(longint'(1) <<< 35, 31) == 16, "widest dump at the largest shift");
+    check(window_value(-(longint'(2048) <<< 3) - 1, 3) == -2048 && window_overflow(-(longint'(2048) <<< 3) - 1, 3),
+          "one below saturates and overflows");
+    check(window_value(longint'(4095) <<< 2, 3) == 2047 && !window_overflow(longint'(4095) <<< 2, 3),
+          "2047.5 saturates without overflow");
+    check(window_value(-(longint'(4095) <<< 2), 3) == -2047, "-2047.5 rounds up");
+    check(window_value(20, 3) == 3 && window_value(19, 3) == 2 && window_value(21, 3) == 3, "2.5 and its neighbours");
+    check(window_value(-20, 3) == tie && window_value(-21, 3) == -3 && window_value(-19, 3) == -2,
+          "-2.5 and its neighbours");
+    check(window_value(-1, 5) == 0 && window_value(-17, 5) == -1 && !window_overflow(-1, 31), "small negative values");
+    check(window_value(2047, 0) == 2047 && window_value(2048, 0) == 2047 && window_value(-2049, 0) == -2048,
+          "no rounding at shift 0");
+    check(window_value(longint'(1) <<< 35, 31) == 16 && window_value(longint'(3) <<< 30, 31) == 2
+          && window_value(-(longint'(3) <<< 30), 31) == -1, "widest dump at the largest shift");
   endfunction
 
   // ------------------------------------------------------------------
@@ -525,7 +537,12 @@ module model_tb;
     preamble_generator draw;
     longint            x_re;
     longint            x_im;
+    longint            dump;
+    int                window_shift[7];
+    int                window_whole[11];
 
+    window_shift = '{0, 1, 2, 7, 13, 24, 31};
+    window_whole = '{-2049, -2048, -2047, -3, -1, 0, 1, 2, 2046, 2047, 2048};
     for (int n = 0; n < SUBCARRIERS; n++) begin
       $display("model zc %0d %0d %0d", n, zc_cos(n), zc_sin(n));
     end
@@ -541,6 +558,19 @@ module model_tb;
       $display("model cordic %0d %0d %0d %0d", i, x_re, x_im, $signed(cordic_slope(x_re, x_im)));
     end
 
+    // window values around each half step
+    foreach (window_shift[i]) begin
+      foreach (window_whole[j]) begin
+        for (int fraction = -1; fraction <= 1; fraction++) begin
+          dump = (longint'(window_whole[j]) <<< window_shift[i]) + ((longint'(1) <<< window_shift[i]) >>> 1) + longint'(fraction);
+          if (dump >= -(longint'(1) <<< 35) && dump < (longint'(1) <<< 35)) begin
+            $display("model window %0d %0d %0d %0d", window_shift[i], dump, window_value(dump, window_shift[i]),
+                     window_overflow(dump, window_shift[i]));
+          end
+        end
+      end
+    end
+
     // basic: three paths, two roots, an aliased bin and a dropped beat
     model = new();
     model.root[0] = 25;
diff --git a/tests/cases/model_check.txt b/tests/cases/model_check.txt
index 5e3f31e..6f62300 100644
--- a/tests/cases/model_check.txt
+++ b/tests/cases/model_check.txt
@@ -593,6 +593,213 @@ model cordic 196 -43 -34 -1598
 model cordic 197 14 -17 -573
 model cordic 198 2 -12 -893
 model cordic 199 1 4 1136
+model window 0 -2050 -2048 1
+model window 0 -2049 -2048 1
+model window 0 -2048 -2048 0
+model window 0 -2049 -2048 1
+model window 0 -2048 -2048 0
+model window 0 -2047 -2047 0
+model window 0 -2048 -2048 0
+model window 0 -2047 -2047 0
+model window 0 -2046 -2046 0
+model window 0 -4 -4 0
+model window 0 -3 -3 0
+model window 0 -2 -2 0
+model window 0 -2 -2 0
+model window 0 -1 -1 0
+model window 0 0 0 0
+model window 0 -1 -1 0
+model window 0 0 0 0
+model window 0 1 1 0
+model window 0 0 0 0
+model window 0 1 1 0
+model window 0 2 2 0
+model window 0 1 1 0
+model window 0 2 2 0
+model window 0 3 3 0
+model window 0 2045 2045 0
+model window 0 2046 2046 0
+model window 0 2047 2047 0
+model window 0 2046 2046 0
+model window 0 2047 2047 0
+model window 0 2048 2047 1
+model window 0 2047 2047 0
+model window 0 2048 2047 1
+model window 0 2049 2047 1
+model window 1 -4098 -2048 1
+model window 1 -4097 -2048 1
+model window 1 -4096 -2048 0
+model window 1 -4096 -2048 0
+model window 1 -4095 -2047 0
+model window 1 -4094 -2047 0
+model window 1 -4094 -2047 0
+model window 1 -4093 -2046 0
+model window 1 -4092 -2046 0
+model window 1 -6 -3 0
+model window 1 -5 -2 0
+model window 1 -4 -2 0
+model window 1 -2 -1 0
+model window 1 -1 0 0
+model window 1 0 0 0
+model window 1 0 0 0
+model window 1 1 1 0
+model window 1 2 1 0
+model window 1 2 1 0
+model window 1 3 2 0
+model window 1 4 2 0
+model window 1 4 2 0
+model window 1 5 3 0
+model window 1 6 3 0
+model window 1 4092 2046 0
+model window 1 4093 2047 0
+model window 1 4094 2047 0
+model window 1 4094 2047 0
+model window 1 4095 2047 0
+model window 1 4096 2047 1
+model window 1 4096 2047 1
+model window 1 4097 2047 1
+model window 1 4098 2047 1
+model window 2 -8195 -2048 1
+model window 2 -8194 -2048 1
+model window 2 -8193 -2048 1
+model window 2 -8191 -2048 0
+model window 2 -8190 -2047 0
+model window 2 -8189 -2047 0
+model window 2 -8187 -2047 0
+model window 2 -8186 -2046 0
+model window 2 -8185 -2046 0
+model window 2 -11 -3 0
+model window 2 -10 -2 0
+model window 2 -9 -2 0
+model window 2 -3 -1 0
+model window 2 -2 0 0
+model window 2 -1 0 0
+model window 2 1 0 0
+model window 2 2 1 0
+model window 2 3 1 0
+model window 2 5 1 0
+model window 2 6 2 0
+model window 2 7 2 0
+model window 2 9 2 0
+model window 2 10 3 0
+model window 2 11 3 0
+model window 2 8185 2046 0
+model window 2 8186 2047 0
+model window 2 8187 2047 0
+model window 2 8189 2047 0
+model window 2 8190 2047 0
+model window 2 8191 2047 0
+model window 2 8193 2047 1
+model window 2 8194 2047 1
+model window 2 8195 2047 1
+model window 7 -262209 -2048 1
+model window 7 -262208 -2048 1
+model window 7 -262207 -2048 1
+model window 7 -262081 -2048 0
+model window 7 -262080 -2047 0
+model window 7 -262079 -2047 0
+model window 7 -261953 -2047 0
+model window 7 -261952 -2046 0
+model window 7 -261951 -2046 0
+model window 7 -321 -3 0
+model window 7 -320 -2 0
+model window 7 -319 -2 0
+model window 7 -65 -1 0
+model window 7 -64 0 0
+model window 7 -63 0 0
+model window 7 63 0 0
+model window 7 64 1 0
+model window 7 65 1 0
+model window 7 191 1 0
+model window 7 192 2 0
+model window 7 193 2 0
+model window 7 319 2 0
+model window 7 320 3 0
+model window 7 321 3 0
+model window 7 261951 2046 0
+model window 7 261952 2047 0
+model window 7 261953 2047 0
+model window 7 262079 2047 0
+model window 7 262080 2047 0
+model window 7 262081 2047 0
+model window 7 262207 2047 1
+model window 7 262208 2047 1
+model window 7 262209 2047 1
+model window 13 -16781313 -2048 1
+model window 13 -16781312 -2048 1
+model window 13 -16781311 -2048 1
+model window 13 -16773121 -2048 0
+model window 13 -16773120 -2047 0
+model window 13 -16773119 -2047 0
+model window 13 -16764929 -2047 0
+model window 13 -16764928 -2046 0
+model window 13 -16764927 -2046 0
+model window 13 -20481 -3 0
+model window 13 -20480 -2 0
+model window 13 -20479 -2 0
+model window 13 -4097 -1 0
+model window 13 -4096 0 0
+model window 13 -4095 0 0
+model window 13 4095 0 0
+model window 13 4096 1 0
+model window 13 4097 1 0
+model window 13 12287 1 0
+model window 13 12288 2 0
+model window 13 12289 2 0
+model window 13 20479 2 0
+model window 13 20480 3 0
+model window 13 20481 3 0
+model window 13 16764927 2046 0
+model window 13 16764928 2047 0
+model window 13 16764929 2047 0
+model window 13 16773119 2047 0
+model window 13 16773120 2047 0
+model window 13 16773121 2047 0
+model window 13 16781311 2047 1
+model window 13 16781312 2047 1
+model window 13 16781313 2047 1
+model window 24 -34351349761 -2048 0
+model window 24 -34351349760 -2047 0
+model window 24 -34351349759 -2047 0
+model window 24 -34334572545 -2047 0
+model window 24 -34334572544 -2046 0
+model window 24 -34334572543 -2046 0
+model window 24 -41943041 -3 0
+model window 24 -41943040 -2 0
+model window 24 -41943039 -2 0
+model window 24 -8388609 -1 0
+model window 24 -8388608 0 0
+model window 24 -8388607 0 0
+model window 24 8388607 0 0
+model window 24 8388608 1 0
+model window 24 8388609 1 0
+model window 24 25165823 1 0
+model window 24 25165824 2 0
+model window 24 25165825 2 0
+model window 24 41943039 2 0
+model window 24 41943040 3 0
+model window 24 41943041 3 0
+model window 24 34334572543 2046 0
+model window 24 34334572544 2047 0
+model window 24 34334572545 2047 0
+model window 24 34351349759 2047 0
+model window 24 34351349760 2047 0
+model window 24 34351349761 2047 0
+model window 31 -5368709121 -3 0
+model window 31 -5368709120 -2 0
+model window 31 -5368709119 -2 0
+model window 31 -1073741825 -1 0
+model window 31 -1073741824 0 0
+model window 31 -1073741823 0 0
+model window 31 1073741823 0 0
+model window 31 1073741824 1 0
+model window 31 1073741825 1 0
+model window 31 3221225471 1 0
+model window 31 3221225472 2 0
+model window 31 3221225473 2 0
+model window 31 5368709119 2 0
+model window 31 5368709120 3 0
+model window 31 5368709121 3 0
 model case basic window 20 short 0 long 0 overflow 0 closed 1 consumed 7 dropped 1 stored 6
 model bank 0 1f7179c26a51b5e8
 model bank 1 2ec221245c6478b2
@@ -610,24 +817,24 @@ model bank 12 c58ed786be6fd740
 model bank 13 230e9e01330e1217
 model bank 14 0b014d0584277920
 model bank 15 ded106fabb3ad098
-model power 0 1674742 3897062 7003007 10539895 13845102 16206609 17081240 16252492 13915185 10607142 7043368 3892661 1625768 389454 37897 235504 603260
-model fit 0 peak -2 fine 0 cross 4263940 15496 slope 2 advance 300
-model power 1 475166 224807 77314 262568 984523 2330990 4212121 6355011 8348858 9764521 10292063 9803488 8420048 6448506 4347273 2483201 1140671
-model fit 1 peak 2 fine 0 cross 2562172 -42918 slope -11 advance 1700
-model power 2 1674742 3897062 7003007 10539895 13845102 16206609 17081240 16252492 13915185 10607142 7043368 3892661 1625768 389454 37897 235504 603260
-model fit 2 peak -2 fine 0 cross 4263940 15496 slope 2 advance 300
-model power 3 234395 213320 151194 72369 19707 41260 175186 431716 783806 1165567 1501582 1711952 1751198 1610017 1328299 973507 626361
-model fit 3 peak 4 fine -1 cross 432306 28144 slope 42 advance 999
-model power 4 41803 56609 71675 83753 88930 89007 84577 79137 74405 70861 70656 71568 75146 80346 86021 89832 89766
-model fit 4 peak 7 fine 1 cross 18020 11293 slope 365 advance 1711
-model power 5 119064 131592 148951 165831 176220 176213 161617 136765 108910 87219 77964 82446 95957 109479 111730 99348 73477
-model fit 5 peak -4 fine 1 cross 26245 28283 slope 536 advance 313
-model beat 0 104a1e134000212c last 0
-model beat 1 01ab643e4302a3e7 last 0
+model power 0 1671954 3894439 7003609 10547160 13849463 16213535 17079809 16255217 13912188 10607967 7039610 3890288 1622744 387900 37973 235830 604850
+model fit 0 peak -2 fine 0 cross 4265424 16810 slope 3 advance 300
+model power 1 476647 225471 77421 262950 985930 2331376 4213477 6352548 8346335 9768320 10292770 9806873 8415820 6449913 4345632 2482824 1140604
+model fit 1 peak 2 fine 0 cross 2562780 -43205 slope -11 advance 1700
+model power 2 1671954 3894439 7003609 10547160 13849463 16213535 17079809 16255217 13912188 10607967 7039610 3890288 1622744 387900 37973 235830 604850
+model fit 2 peak -2 fine 0 cross 4265424 16810 slope 3 advance 300
+model power 3 235818 213312 150938 72849 19719 41484 176301 432099 784427 1168575 1503704 1711325 1750634 1609107 1325729 972572 623243
+model fit 3 peak 4 fine -1 cross 432124 28439 slope 43 advance 999
+model power 4 41695 56592 72149 83383 89145 88562 84682 79078 74587 71473 70369 71824 75436 80965 86266 90023 90214
+model fit 4 peak 8 fine 0 cross 15734 16595 slope 529 advance 1712
+model power 5 118581 131368 148705 165393 176168 175235 161209 137213 109976 87804 78264 82531 95838 108893 111528 99815 73769
+model fit 5 peak -4 fine 1 cross 25489 28180 slope 545 advance 313
+model beat 0 10491e134000312c last 0
+model beat 1 01ab643e4302b3e7 last 0
 model beat 2 09d0026a21ff56a4 last 0
-model beat 3 104a1e9e0200212c last 0
-model beat 4 0015276a0416d6af last 0
-model beat 5 002b3c1425218139 last 1
+model beat 3 10491e9e0200312c last 0
+model beat 4 0016086a042116b0 last 0
+model beat 5 002b3c1425221139 last 1
 model case edges window 18 short 1 long 1 overflow 1 closed 1 consumed 36 dropped 4 stored 32
 model bank 0 e5858fa433f19039
 model bank 1 ae138eb258feba48
@@ -645,102 +852,102 @@ model bank 12 0000000000000000
 model bank 13 134c877075d635e1
 model bank 14 921b87b28d6ddef4
 model bank 15 7a43a4b3c170d11a
-model power 0 4579375 4514966 2652724 2161332 1032632 904698 222114 477060 415080 1895408 1770674 2828669 3932975 4132455 5788129 4427972 5914108
-model fit 0 peak 8 fine 0 cross 1316818 785187 slope 351 advance 928
-model power 1 6663762 9018441 7054837 4190878 5294184 6538509 2598393 946457 571724 893044 61851 844095 1030765 1726746 2841905 3963044 4675101
-model fit 1 peak -7 fine 0 cross 2182275 -134250 slope -40 advance 850
-model power 2 10198858 7757723 2676728 1751654 3142784 4204336 5556239 4371226 4322264 3847800 2591212 1517179 3622136 4702892 4755407 6465142 3140079
-model fit 2 peak -8 fine 0 cross 353589 -2905493 slope -945 advance 32
-model power 3 3458680 2971258 2527056 2539058 967878 452479 770446 1078806 2730578 4976799 4447939 6149315 3956697 5482286 2843284 2926711 2932861
-model fit 3 peak 3 fine 0 cross 699349 -319264 slope -279 advance 2134
-model power 4 795669 238455 150269 762566 707020 2233744 2545064 3137423 5095030 4705603 6861040 5851590 6389924 5684875 3862979 3675841 1086777
-model fit 4 peak 2 fine 0 cross 1667917 -328360 slope -127 advance 1300
-model power 5 6026190 8078534 7304716 5538178 6271646 4460375 3573869 1085908 961737 317141 68904 481130 1332343 2609232 3751362 4767569 5681154
-model fit 5 peak -7 fine 0 cross 1963205 -203429 slope -67 advance 914
-model power 6 576488 2375600 2616459 5481022 5081222 4547928 6102103 3169954 4993751 3829144 2803559 2132342 971884 1016414 192661 343704 477671
-model fit 6 peak -2 fine 0 cross 1493706 -96900 slope -42 advance 732
-model power 7 748781 1174880 1949115 2593406 3205386 2536799 4139386 2587459 4337826 3410226 3445459 2046326 1767898 1693054 407303 185450 351423
-model fit 7 peak 0 fine 0 cross 1000916 272001 slope 173 advance 1856
-model power 8 5857569 6429878 8143725 6067192 6922928 8098977 3225090 902735 473344 364367 290608 734261 1349746 4016937 2368844 3361079 3873257
-model fit 8 peak -6 fine 0 cross 1948055 -218363 slope -73 advance 1812
-model power 9 5094498 6412966 4004032 2886107 1974613 656243 323443 93454 331743 1375071 2316492 3951828 5157528 5525321 7051937 11952458 6740201
-model fit 9 peak 7 fine 0 cross 2942330 438389 slope 96 advance 1502
-model power 10 6262676 3932793 4152643 2710564 1507693 1066131 138249 330926 855432 3494597 2981455 5671005 4963529 6001347 5534379 4650463 4528270
-model fit 10 peak -8 fine 0 cross 1390872 919350 slope 381 advance 1248
-model power 11 564134 1407586 2549670 2349091 5150755 7972828 6497128 6424636 5624418 3460985 3225506 2598234 997179 603757 184977 236806 830895
-model fit 11 peak -3 fine 0 cross 1859356 -446305 slope -154 advance 1050
-model power 12 4288312 3170813 4354971 5615234 3893397 3048722 3188051 4431284 1779146 1515100 385635 240227 601459 3059884 2601024 3302299 4621701
-model fit 12 peak -5 fine 0 cross 518250 285894 slope 329 advance 118
-model power 13 39650717 48057176 51795940 43954769 29317227 46192846 44286228 36828243 36513363 34630743 42195808 69437245 44530127 9255488 2609790 9859815 17311939
-model fit 13 peak 3 fine 0 cross 16272512 20354382 slope 584 advance 6
-model power 14 1521261 803077 102547 255622 1134584 4336883 4018192 6487806 6631587 6408970 7094095 9042365 5251229 2242932 2527520 1847303 569480
-model fit 14 peak 3 fine 0 cross 2194952 218151 slope 64 advance 1078
-model power 15 5666500 6011067 4831845 5568170 4011206 3050771 3560482 4843047 2091762 2097695 308093 541354 1033616 2561676 4621700 5501980 7462505
-model fit 15 peak 8 fine 0 cross 1697491 -929763 slope -327 advance 1936
-model power 16 4322264 3847800 2591212 1517179 3622136 4702892 4755407 6465142 3140079 2282540 953124 658077 1195778 1859856 2934133 3239382 3751472
-model fit 16 peak -1 fine 0 cross 770292 -37663 slope -32 advance 62
-model power 17 1086777 1015353 158709 959327 1494278 3122495 3739355 6300427 5242409 7820474 5456652 4291196 4642995 3576161 3154117 1179261 1357993
-model fit 17 peak 1 fine 0 cross 1905277 -306854 slope -104 advance 1330
-model power 18 662426 2004207 2112857 1296159 3833827 5633203 5200308 6122909 5441055 6928955 4059092 2996599 1727558 1196379 242481 1547039 821534
-model fit 18 peak 1 fine 0 cross 1429084 1040317 slope 410 advance 578
-model power 19 966456 870954 41229 656060 667016 3670344 2617615 4936346 5078257 7204184 6695390 6180061 6266406 4859885 3919539 3483020 1248758
-model fit 19 peak 1 fine 1 cross 1474330 -782530 slope -318 advance 467
-model power 20 5158028 10398095 6735548 6212647 6400583 5500457 4160743 2106282 1385126 774905 51158 493992 1182128 1859894 4038320 8331955 6616868
-model fit 20 peak -7 fine 0 cross 2377696 -1379053 slope -343 advance 722
-model power 21 795375 855762 2207999 4416956 3642673 3151061 4572423 3560213 4535988 4951587 3386969 3599622 1618225 591292 280954 881343 304072
-model fit 21 peak 1 fine -1 cross 1097408 62690 slope 37 advance 1569
-model power 22 5666500 6011067 4831845 5568170 4011206 3050771 3560482 4843047 2091762 2097695 308093 541354 1033616 2561676 4621700 5501980 7462505
-model fit 22 peak 8 fine 0 cross 1697491 -929763 slope -327 advance 1936
-model power 23 6872210 6950503 4186861 5230726 1427507 1158645 168457 1458496 1034525 4336135 3483045 3630242 6038784 6846473 7027292 8820894 5700347
-model fit 23 peak 7 fine 0 cross 2122807 668816 slope 199 advance 1790
-model power 24 4579375 4514966 2652724 2161332 1032632 904698 222114 477060 415080 1895408 1770674 2828669 3932975 4132455 5788129 4427972 5914108
-model fit 24 peak 8 fine 0 cross 1316818 785187 slope 351 advance 928
-model power 25 1716834 269580 169320 474091 1197282 1439350 4275566 6069111 6805439 9981575 6816912 6474503 4760514 2898185 2416122 3302114 870980
-model fit 25 peak 1 fine 0 cross 2304036 -341418 slope -96 advance 1522
-model power 26 3068335 1786974 1233562 2217550 3641986 4464497 4970986 2577735 2886649 2996573 2869888 4996516 7646322 12151181 10309160 6060289 5804716
-model fit 26 peak 5 fine 0 cross 2247738 2312083 slope 521 advance 2170
-model power 27 4440205 6385615 5921500 4817993 5921349 6430850 4098378 3301010 1521261 803077 102547 255622 1134584 4336883 4018192 6487806 6631587
-model fit 27 peak 8 fine 0 cross 1442767 -1094292 slope -423 advance 1072
-model power 28 855432 3494597 2981455 5671005 4963529 6001347 5534379 4650463 4528270 3689616 2703697 1797044 1034254 366122 171171 383194 360291
-model fit 28 peak -3 fine 0 cross 1235057 -1060380 slope -462 advance 1274
-model power 29 6508061 6555082 6479608 6775520 4624357 3306148 2442981 1267252 874368 1571443 170021 212807 670992 1105850 2734713 3690416 5645113
-model fit 29 peak -5 fine -1 cross 1224304 1594528 slope 597 advance 1429
-model power 30 2963075 2107150 4011195 3338892 2904548 1635658 780243 1024504 1457670 3875092 4400723 7572677 5722759 2613495 4516648 2993286 3295272
-model fit 30 peak 3 fine 0 cross 1430223 -1326231 slope -487 advance 86
-model power 31 571724 893044 61851 844095 1030765 1726746 2841905 3963044 4675101 8569258 5681081 4775725 5297130 3323844 3536770 4961935 1307773
-model fit 31 peak 1 fine 0 cross 1742525 -1011285 slope -343 advance 882
+model power 0 4584047 4519159 2655881 2164786 1032085 901550 221432 478899 416666 1896666 1771419 2830880 3929910 4131913 5781343 4422386 5913525
+model fit 0 peak 8 fine 0 cross 1313998 784711 slope 351 advance 928
+model power 1 6660850 9010962 7050680 4188351 5296653 6543756 2603993 947245 572980 893703 61696 841341 1029942 1727784 2844277 3970816 4678600
+model fit 1 peak -7 fine 0 cross 2178552 -132960 slope -40 advance 850
+model power 2 10202027 7758526 2672420 1749274 3137485 4207292 5557289 4369977 4317093 3845707 2590762 1517841 3623896 4709981 4756035 6475841 3140574
+model fit 2 peak -8 fine 0 cross 358514 -2902687 slope -944 advance 32
+model power 3 3460102 2972126 2525754 2536701 966361 452087 767825 1075653 2728106 4972753 4445767 6153688 3958822 5486339 2847615 2928581 2931297
+model fit 3 peak 3 fine 0 cross 700235 -320451 slope -280 advance 2134
+model power 4 795980 237703 149684 764916 708755 2236707 2547394 3137023 5097531 4702737 6853057 5844879 6385295 5678949 3862219 3678163 1085235
+model fit 4 peak 2 fine 0 cross 1662965 -330845 slope -128 advance 1300
+model power 5 6021102 8075323 7297019 5531976 6263979 4458980 3574646 1084897 963706 315682 68598 480715 1328623 2608028 3748581 4770734 5680811
+model fit 5 peak -7 fine 0 cross 1960508 -204739 slope -68 advance 914
+model power 6 576423 2375027 2614861 5479350 5075782 4541723 6101279 3168236 4998206 3833940 2808051 2133253 972830 1015556 191771 342471 478531
+model fit 6 peak -2 fine 0 cross 1491601 -97525 slope -43 advance 732
+model power 7 749301 1176451 1950958 2598486 3210132 2538444 4140155 2591127 4338621 3406652 3440899 2046168 1764332 1688439 406919 185282 352384
+model fit 7 peak 0 fine 0 cross 1000768 272296 slope 173 advance 1856
+model power 8 5850031 6424670 8139379 6060995 6921296 8095134 3224344 904846 474008 364888 289256 734661 1348914 4018665 2373547 3363159 3873691
+model fit 8 peak -6 fine 0 cross 1942982 -218218 slope -73 advance 1812
+model power 9 5094273 6412257 4001964 2882540 1973046 654067 322064 93382 331461 1372125 2315333 3950976 5156359 5519503 7045994 11948250 6735060
+model fit 9 peak 7 fine 0 cross 2938767 438283 slope 97 advance 1502
+model power 10 6258577 3925682 4151014 2712220 1509438 1066830 137847 331258 854018 3490262 2980986 5666240 4963528 6000557 5544082 4652824 4531371
+model fit 10 peak -8 fine 0 cross 1387892 917913 slope 381 advance 1248
+model power 11 564628 1406527 2549223 2345118 5144453 7963774 6496301 6424567 5621692 3465179 3227266 2602042 999940 602025 184133 235462 828307
+model fit 11 peak -3 fine 0 cross 1856797 -445923 slope -154 advance 1050
+model power 12 4285958 3173071 4359718 5620881 3895541 3052079 3190942 4438775 1781849 1517349 384407 239484 600379 3060735 2603592 3300711 4623149
+model fit 12 peak -5 fine 0 cross 521776 287127 slope 328 advance 118
+model power 13 40661416 65060417 89630838 104543328 100417985 94426647 99414201 112080492 103494145 87042518 88818453 84666043 45349140 9251348 2611455 9865639 17319298
+model fit 13 peak -1 fine 0 cross 74634944 24088368 slope 204 advance 2222
+model power 14 1518093 803107 101576 253488 1132801 4330879 4016168 6481993 6624686 6402142 7094503 9041430 5254890 2245252 2530414 1849655 571750
+model fit 14 peak 3 fine 0 cross 2194425 218043 slope 64 advance 1078
+model power 15 5669892 6020693 4836044 5575318 4014649 3048026 3560107 4835457 2090838 2095880 307477 541603 1032501 2556622 4619268 5502664 7464580
+model fit 15 peak 8 fine 0 cross 1697953 -929107 slope -326 advance 1936
+model power 16 4317093 3845707 2590762 1517841 3623896 4709981 4756035 6475841 3140574 2282849 952638 656041 1194187 1859011 2933189 3239068 3751491
+model fit 16 peak -1 fine 0 cross 768443 -35173 slope -30 advance 62
+model power 17 1085235 1017713 158471 956925 1492137 3120356 3736804 6302671 5244062 7822356 5463204 4293391 4645013 3575419 3150811 1178172 1354839
+model fit 17 peak 1 fine 0 cross 1908782 -306577 slope -104 advance 1330
+model power 18 661794 2004640 2111739 1294297 3832953 5639731 5201689 6122867 5437621 6925077 4054404 2992693 1726484 1196775 241724 1544442 820061
+model fit 18 peak 1 fine 0 cross 1427807 1040421 slope 411 advance 578
+model power 19 965328 871267 41000 656513 669419 3674893 2619580 4939238 5081763 7200562 6694784 6179499 6263095 4856275 3916291 3479296 1245899
+model fit 19 peak 1 fine 1 cross 1476103 -783312 slope -318 advance 467
+model power 20 5158671 10396462 6733094 6205703 6392180 5498353 4153131 2103922 1382756 773664 50772 492761 1180578 1857089 4031938 8329582 6609289
+model fit 20 peak -7 fine 0 cross 2378031 -1378677 slope -342 advance 722
+model power 21 794325 853726 2209464 4422042 3640426 3156139 4573845 3564269 4533708 4951995 3383199 3597901 1617672 588483 279333 882823 303004
+model fit 21 peak 1 fine -1 cross 1097967 62594 slope 37 advance 1569
+model power 22 5669892 6020693 4836044 5575318 4014649 3048026 3560107 4835457 2090838 2095880 307477 541603 1032501 2556622 4619268 5502664 7464580
+model fit 22 peak 8 fine 0 cross 1697953 -929107 slope -326 advance 1936
+model power 23 6865483 6953834 4188211 5231107 1429112 1159048 168240 1457084 1031280 4334533 3481892 3630558 6035149 6847940 7028547 8822541 5704209
+model fit 23 peak 7 fine 0 cross 2125189 668789 slope 199 advance 1790
+model power 24 4584047 4519159 2655881 2164786 1032085 901550 221432 478899 416666 1896666 1771419 2830880 3929910 4131913 5781343 4422386 5913525
+model fit 24 peak 8 fine 0 cross 1313998 784711 slope 351 advance 928
+model power 25 1714348 268962 168819 472598 1196593 1438301 4271205 6060868 6802720 9980986 6819304 6480276 4761760 2896939 2417083 3301238 870563
+model fit 25 peak 1 fine 0 cross 2303469 -340269 slope -96 advance 1522
+model power 26 3070133 1787559 1234754 2217065 3641962 4465150 4970389 2580726 2886961 2998151 2866906 4993409 7639515 12140329 10299691 6063971 5804475
+model fit 26 peak 5 fine 0 cross 2242942 2308896 slope 521 advance 2170
+model power 27 4438459 6388457 5919125 4812597 5915015 6425295 4098275 3295019 1518093 803107 101576 253488 1132801 4330879 4016168 6481993 6624686
+model fit 27 peak 8 fine 0 cross 1440355 -1094419 slope -424 advance 1072
+model power 28 854018 3490262 2980986 5666240 4963528 6000557 5544082 4652824 4531371 3691955 2707896 1796827 1035570 365391 169303 381919 360825
+model fit 28 peak -3 fine 0 cross 1236079 -1059513 slope -462 advance 1274
+model power 29 6507536 6558938 6481324 6781834 4626207 3306663 2446809 1266958 873868 1571294 169470 213850 670401 1106229 2733710 3688485 5640425
+model fit 29 peak -5 fine -1 cross 1226856 1595017 slope 597 advance 1429
+model power 30 2962523 2107460 4017625 3339024 2906845 1635690 781824 1024276 1459260 3874450 4405745 7575714 5721992 2615224 4508168 2986631 3291022
+model fit 30 peak 3 fine 0 cross 1432716 -1327813 slope -487 advance 86
+model power 31 572980 893703 61696 841341 1029942 1727784 2844277 3970816 4678600 8580541 5684046 4775821 5297594 3320871 3532898 4955826 1305966
+model fit 31 peak 1 fine 0 cross 1744533 -1011605 slope -342 advance 882
 model beat 0 05a308c44015f3a0 last 0
-model beat 1 05d11eb946fd62dc last 0
-model beat 2 07c41afd68fb7714 last 0
-model beat 3 0b6607e8490605de last 0
-model beat 4 05f8184f4a17d4e0 last 0
-model beat 5 079a1d424bf6641a last 0
+model beat 1 05d11eb946fd52dc last 0
+model beat 2 07c31afd68fb7714 last 0
+model beat 3 0b6507e8490615de last 0
+model beat 4 05f7184f4a17d4e0 last 0
+model beat 5 07981d424bf6641a last 0
 model beat 6 089f03ce6e040436 last 0
-model beat 7 071d08786feb9790 last 0
-model beat 8 09ea192e74ea92d2 last 0
-model beat 9 071d087876eb9790 last 0
+model beat 7 071e08786feba790 last 0
+model beat 8 09ea192e74eaa2d2 last 0
+model beat 9 071e087876eba790 last 0
 model beat 10 086907fa570c76fe last 0
 model beat 11 0984015f79fa05f2 last 0
-model beat 12 0b9605877a20987a last 0
-model beat 13 065308427be59430 last 0
-model beat 14 0899193621fd8352 last 0
-model beat 15 09b9188e22c4f020 last 0
-model beat 16 05dd038503ee9856 last 0
-model beat 17 068b02dc24f81514 last 0
-model beat 18 07b419c525fbd392 last 0
+model beat 12 0b9305877a20987a last 0
+model beat 13 065108427be58430 last 0
+model beat 14 0897193621fd8352 last 0
+model beat 15 09ba188e22c50020 last 0
+model beat 16 05de038503ee8856 last 0
+model beat 17 068902dc24f80514 last 0
+model beat 18 07b319c525fbc392 last 0
 model beat 19 042300ff070ad740 last 0
-model beat 20 055a1b082c149076 last 0
-model beat 21 423803000d248006 last 0
-model beat 22 062a1f8f30fe003e last 0
+model beat 20 055c1b082c148076 last 0
+model beat 21 6ae31f000d0cc8ae last 0
+model beat 22 062d1f8f30fe203e last 0
 model beat 23 0775015331f98532 last 0
-model beat 24 069b01241219a242 last 0
-model beat 25 06de211d33ec21d3 last 0
+model beat 24 069a01241219b242 last 0
+model beat 25 06dd211d33ec21d3 last 0
 model beat 26 04b861ed15025621 last 0
 model beat 27 05a308c41815f3a0 last 0
-model beat 28 05b91d501ce324fa last 0
-model beat 29 06767be53d255595 last 0
-model beat 30 073803901ee19056 last 0
-model beat 31 082c01373fea9372 last 1
+model beat 28 05b81d501ce324fa last 0
+model beat 29 06777be53d255595 last 0
+model beat 30 073903901ee19056 last 0
+model beat 31 082e01373feaa372 last 1
 model case empty window 0 short 1 long 0 overflow 0 closed 1 consumed 2 dropped 1 stored 0
 model bank 0 0000000000000000
 model bank 1 0000000000000000
