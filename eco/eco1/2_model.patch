Priority issue in the reference model and its Python cross-check: issue order,
and result beats in that order.

diff --git a/model/prach_model_pkg.sv b/model/prach_model_pkg.sv
index fb6277f..9c5736a 100644
--- a/model/prach_model_pkg.sv
+++ b/model/prach_model_pkg.sv
@@ -21,15 +21,19 @@
 //
 // Class occasion
 //   set:  root[2], table_word[256], window, add_sample(stream, data),
-//         add_candidate(beat)
+//         add_candidate(beat, started), clear_candidates()
 //   run:  compute(), suggest_window()
 //   read: bank[16][139], short_error, long_error, overflow, closed,
-//         consumed, dropped, stored[$], power, peak, fine, cross_re,
-//         cross_im, slope, advance, result_data[$], result_last[$],
-//         zoom_dump(), split_dump()
+//         consumed, dropped, stored[$], issue[$], power, peak, fine,
+//         cross_re, cross_im, slope, advance, result_data[$],
+//         result_last[$], zoom_dump(), split_dump()
 //   consumed counts the candidate beats that belong to this occasion, and
-//   later beats belong to the next one. The last result beat carries
-//   tlast only once the occasion is closed.
+//   later beats belong to the next one. started is the number of the
+//   occasion's candidates that have started when this beat's candidate is
+//   stored, 0 when it is stored before the first round. issue lists the
+//   stored candidates in the order in which they start, and the result
+//   beats follow it. The last result beat carries tlast only once the
+//   occasion is closed.
 //
 // Class preamble_generator
 //   new(seed, noise), add_path(u, delay, amplitude), fill(occasion)
@@ -262,6 +266,7 @@ package prach_model_pkg;
     int          window;
     logic [31:0] sample[STREAMS][$];
     logic [11:0] candidate_beat[$];
+    int          candidate_started[$];
 
     // Ingest and candidate outcomes
     logic [63:0] bank[STREAMS][SUBCARRIERS];
@@ -271,6 +276,8 @@ package prach_model_pkg;
     int          consumed;
     int          dropped;
     logic [11:0] stored[$];
+    int          stored_started[$];
+    int          issue[$];
 
     // Fit outcomes per stored candidate
     int          power[CANDIDATES][ZOOM];
@@ -305,8 +312,14 @@ package prach_model_pkg;
       sample[stream].push_back(data);
     endfunction
 
-    function void add_candidate(logic [11:0] beat);
+    function void add_candidate(logic [11:0] beat, int started = 0);
       candidate_beat.push_back(beat);
+      candidate_started.push_back(started);
+    endfunction
+
+    function void clear_candidates();
+      candidate_beat.delete();
+      candidate_started.delete();
     endfunction
 
     // --------------------------------------------------------------
@@ -355,6 +368,7 @@ package prach_model_pkg;
       bit last;
       bit empty;
       stored.delete();
+      stored_started.delete();
       dropped = 0;
       consumed = 0;
       closed = 0;
@@ -377,6 +391,7 @@ package prach_model_pkg;
           closed = 1;
         end else begin
           stored.push_back(candidate_beat[i]);
+          stored_started.push_back(candidate_started[i]);
           if (last) begin
             closed = 1;
           end else if (stored.size() == CANDIDATES) begin
@@ -387,6 +402,39 @@ package prach_model_pkg;
       end
     endfunction
 
+    // Each start takes the first flagged candidate among those stored by
+    // then, or else the first of them. Only candidates not yet started are
+    // reordered. A start that finds none stored waits for the next ones.
+    function void order_issue();
+      bit taken[CANDIDATES];
+      int level;
+      int pick;
+      issue.delete();
+      foreach (stored[c]) begin
+        taken[c] = 0;
+      end
+      for (int start = 0; start < stored.size(); start++) begin
+        level = CANDIDATES;
+        foreach (stored[c]) begin
+          if (!taken[c] && stored_started[c] < level) begin
+            level = stored_started[c];
+          end
+        end
+        level = (level > start) ? level : start;
+
+        pick = -1;
+        foreach (stored[c]) begin
+          if (!taken[c] && stored_started[c] <= level) begin
+            if (pick < 0 || (stored[c][9] && !stored[pick][9])) begin
+              pick = c;
+            end
+          end
+        end
+        taken[pick] = 1;
+        issue.push_back(pick);
+      end
+    endfunction
+
     // --------------------------------------------------------------
     // Lane sums
     // --------------------------------------------------------------
@@ -463,6 +511,7 @@ package prach_model_pkg;
       logic [4:0]  peak_bits;
       logic [1:0]  fine_bits;
       logic [27:0] power_bits;
+      logic [63:0] result_of[CANDIDATES];
 
       overflow = 0;
       result_data.delete();
@@ -529,7 +578,12 @@ package prach_model_pkg;
         beat[44:40] = peak_bits;
         beat[46:45] = fine_bits;
         beat[63:48] = power_bits[27:12];
-        result_data.push_back(beat);
+        result_of[c] = beat;
+      end
+
+      order_issue();
+      foreach (issue[i]) begin
+        result_data.push_back(result_of[issue[i]]);
         result_last.push_back(0);
       end
 
diff --git a/scripts/model_check.py b/scripts/model_check.py
index c68d8e5..28c2238 100755
--- a/scripts/model_check.py
+++ b/scripts/model_check.py
@@ -132,8 +132,9 @@ def cordic(x_re, x_im):
     return signed(signed(z + 8, 17) >> 4, 12)
 
 
-def take_candidates(beats):
+def take_candidates(beats, started):
     stored = []
+    stored_started = []
     dropped = 0
     used = 0
     closed = False
@@ -157,13 +158,29 @@ def take_candidates(beats):
                 dropped += 1
             continue
         stored.append(beat)
+        stored_started.append(started[used - 1])
         if last:
             closed = True
             state = "done"
         elif len(stored) == 32:
             closed = True
             state = "full"
-    return stored, dropped, used, closed
+    return stored, dropped, used, closed, stored_started
+
+
+def issue_order(stored, started):
+    order = []
+    waiting = list(range(len(stored)))
+    while waiting:
+        ready = [c for c in waiting if started[c] <= len(order)]
+        if not ready:
+            first = min(started[c] for c in waiting)
+            ready = [c for c in waiting if started[c] == first]
+        flagged = [c for c in ready if (stored[c] >> 9) & 1]
+        pick = (flagged or ready)[0]
+        order.append(pick)
+        waiting.remove(pick)
+    return order
 
 
 class Occasion:
@@ -173,6 +190,7 @@ class Occasion:
         self.window = 0
         self.streams = [[] for _ in range(STREAMS)]
         self.beats = []
+        self.started = []
 
     def ingest(self):
         self.short = any(len(s) < SUBCARRIERS for s in self.streams)
@@ -207,7 +225,8 @@ class Occasion:
 
     def prepare(self):
         self.ingest()
-        self.stored, self.dropped, self.used, self.closed = take_candidates(self.beats)
+        started = self.started + [0] * (len(self.beats) - len(self.started))
+        self.stored, self.dropped, self.used, self.closed, self.stored_started = take_candidates(self.beats, started)
         self.zoom = []
         self.halves = []
         for beat in self.stored:
@@ -227,7 +246,7 @@ class Occasion:
             return signed(d >> w, 12)
 
         self.fits = []
-        self.results = []
+        beats = []
         for index, beat in enumerate(self.stored):
             power = {}
             for m in ZOOM:
@@ -259,7 +278,8 @@ class Occasion:
                     | (peak & 0x1F) << 40
                     | (fine & 0x3) << 45
                     | ((power[peak] >> 12) & 0xFFFF) << 48)
-            self.results.append(data)
+            beats.append(data)
+        self.results = [beats[c] for c in issue_order(self.stored, self.stored_started)]
         if self.closed and not self.stored:
             self.results.append(1 << 31)
         self.overflow = overflow
@@ -327,6 +347,14 @@ def case_silent():
     return occasion
 
 
+def case_late():
+    occasion = Occasion()
+    occasion.beats = [candidate(1), candidate(2), candidate(3, 1, 1), candidate(4), candidate(5, 1, 1),
+                      candidate(6), candidate(7, 0, 1, last=1)]
+    occasion.started = [0, 0, 0, 0, 2, 0, 5]
+    return occasion
+
+
 def cordic_lines():
     draw = Generator(5, 0)
     lines = []
@@ -370,6 +398,7 @@ def main():
     lines += report("edges", case_edges())
     lines += report("empty", case_empty())
     lines += report("silent", case_silent())
+    lines += report("late", case_late())
     print("\n".join(lines))
 
     if args.write:
