Priority issue in the testbench: the priority run, the scheduler and model unit
benches, and the regenerated model cross-check printout.

diff --git a/design.json b/design.json
index 6cbf0ed..04b9018 100644
--- a/design.json
+++ b/design.json
@@ -68,7 +68,8 @@
       "+test=core_reset +seed=6",
       "+test=crossing +seed=7",
       "+test=slow +seed=8",
-      "+test=window +seed=9"
+      "+test=window +seed=9",
+      "+test=priority +seed=10"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/elster_prach_tb.sv b/tb/elster_prach_tb.sv
index 912dd38..14cdf11 100644
--- a/tb/elster_prach_tb.sv
+++ b/tb/elster_prach_tb.sv
@@ -972,7 +972,7 @@ module elster_prach_tb;
 
     // empty beats that do not close, then an empty closing beat after two candidates
     occ = make_occasion(root0, root1, 2, 0, window);
-    occ.candidate_beat.delete();
+    occ.clear_candidates();
     occ.add_candidate(candidate_beat(17, 0, 1'b0, 1'b0, 1'b1));
     occ.add_candidate(candidate_beat(coarse_bin(random_range(0, 2223)), 0, 1'b1, 1'b0, 1'b0));
     occ.add_candidate(candidate_beat(200, 1, 1'b0, 1'b0, 1'b1));
@@ -984,7 +984,7 @@ module elster_prach_tb;
 
     // DROPPED saturates
     occ = make_occasion(root0, root1, 1, 0, window);
-    occ.candidate_beat.delete();
+    occ.clear_candidates();
     for (int index = 0; index < 260; index++) begin
       occ.add_candidate(candidate_beat(index % 139, 0, 1'b0, 1'b0, 1'b1));
     end
@@ -1797,6 +1797,12 @@ module elster_prach_tb;
     load_table();
     configure(first);
 
+    // each trickling candidate starts before the next one comes
+    foreach (first.candidate_started[index]) begin
+      first.candidate_started[index] = index;
+    end
+    first.compute();
+
     // the banks hold while candidates trickle in
     expect_occasion(first);
     expect_occasion(second);
@@ -1822,6 +1828,134 @@ module elster_prach_tb;
     check_status("slow candidates");
   endtask
 
+  // ------------------------------------------------------------------
+  // Priority issue
+  // ------------------------------------------------------------------
+
+  // Set the priority flags of the first beats, recompute, and hold the
+  // model to the issue order that the case is written for.
+  task automatic set_flags(input occasion occ, input bit flags[$], input int order[$], input string where);
+    bit same;
+    foreach (flags[index]) begin
+      occ.candidate_beat[index][9] = flags[index];
+    end
+    occ.compute();
+    same = occ.issue.size() == order.size();
+    for (int index = 0; same && index < order.size(); index++) begin
+      same = occ.issue[index] == order[index];
+    end
+    if (!same) begin
+      fail($sformatf("%s: model issues %p, the case expects %p", where, occ.issue, order));
+    end
+  endtask
+
+  task automatic test_priority();
+    occasion occ;
+    bit      flags[$];
+    int      order[$];
+    int      root0;
+    int      root1;
+    int      window;
+    int      target;
+    int      zoom_round;
+    int      fill_rounds;
+    bit      lane0_start;
+
+    root0 = random_root();
+    root1 = random_root();
+    read_lanes();
+    load_table();
+
+    // flagged candidates after unflagged ones go first, in arrival order
+    occ = make_occasion(root0, root1, 3, 6, -1);
+    window = occ.window;
+    set_flags(occ, '{0, 0, 0, 1, 1, 0}, '{3, 4, 0, 1, 2, 5}, "flagged after others");
+    configure(occ);
+    run_occasion(occ, 1, 0, "flagged after others");
+    check_status("flagged after others");
+
+    // all flagged and none flagged keep arrival order
+    occ = make_occasion(root0, root1, 2, 5, window);
+    set_flags(occ, '{1, 1, 1, 1, 1}, '{0, 1, 2, 3, 4}, "all flagged");
+    run_occasion(occ, 0, 0, "all flagged");
+    check_status("all flagged");
+
+    occ = make_occasion(root0, root1, 2, 5, window);
+    set_flags(occ, '{0, 0, 0, 0, 0}, '{0, 1, 2, 3, 4}, "none flagged");
+    run_occasion(occ, 1, 0, "none flagged");
+    check_status("none flagged");
+
+    // The 32nd candidate, the last entry of the store, is flagged. A
+    // flagged beat after it is dropped and has no say.
+    occ = make_occasion(root0, root1, 4, 33, window);
+    for (int index = 0; index < 33; index++) begin
+      flags.push_back(index >= 31);
+      order.push_back((index == 0) ? 31 : index - 1);
+    end
+    void'(order.pop_back());
+    set_flags(occ, flags, order, "32nd flagged");
+    run_occasion(occ, 0, 0, "32nd flagged");
+    check_status("32nd flagged");
+
+    // A flagged candidate stored while the first round runs goes ahead of
+    // every candidate not yet started. The zero fill ends about 150 cycles
+    // after the last sample, so the beat comes in the middle of that round,
+    // when only the first candidate has started at any lane count.
+    occ = make_occasion(root0, root1, 3, 6, window);
+    occ.candidate_beat[5][9] = 1'b1;
+    occ.candidate_started[5] = 1;
+    set_flags(occ, '{0, 0, 0, 0, 0}, '{0, 5, 1, 2, 3, 4}, "flagged in a round");
+    target = occasions_ended + 1;
+    expect_occasion(occ);
+    queue_samples(occ, 0, 0);
+    for (int index = 0; index < 5; index++) begin
+      u_candidates.push(occ.candidate_beat[index], random_range(0, 10));
+    end
+    while (samp_state != SAMP_CLOSED) begin
+      @(posedge clk);
+    end
+    wait_clk(200 + ROUND_CYCLES / 2);
+    u_candidates.push(occ.candidate_beat[5], 0);
+    wait_occasions(target, "flagged in a round");
+    check_status("flagged in a round");
+
+    // A candidate starts in the round that takes its first zoom job. The
+    // second and third beats come while the first candidate's last zoom
+    // round runs, so the second one's 17 zoom jobs and the first one's
+    // split-band job fill whole rounds from the next round on. Where the
+    // lane count divides 18, the last of those rounds holds no job of the
+    // third candidate, which starts in lane 0 of the round after it, and
+    // the flagged fourth beat, in the middle of that last round, goes ahead
+    // of it. Otherwise the third candidate has started by then.
+    zoom_round = (ZOOM + lanes - 1) / lanes - 1;
+    fill_rounds = (JOBS + lanes - 1) / lanes;
+    lane0_start = JOBS % lanes == 0;
+    occ = make_occasion(root0, root1, 3, 4, window);
+    occ.candidate_started[1] = 1;
+    occ.candidate_started[2] = 1;
+    occ.candidate_started[3] = lane0_start ? 2 : 3;
+    if (lane0_start) begin
+      order = '{0, 1, 3, 2};
+    end else begin
+      order = '{0, 1, 2, 3};
+    end
+    set_flags(occ, '{0, 0, 0, 1}, order, "flagged before a lane 0 start");
+    target = occasions_ended + 1;
+    expect_occasion(occ);
+    queue_samples(occ, 0, 0);
+    u_candidates.push(occ.candidate_beat[0], random_range(0, 10));
+    while (samp_state != SAMP_CLOSED) begin
+      @(posedge clk);
+    end
+    wait_clk(150 + zoom_round * ROUND_CYCLES + ROUND_CYCLES / 2);
+    u_candidates.push(occ.candidate_beat[1], 0);
+    u_candidates.push(occ.candidate_beat[2], 0);
+    wait_clk(fill_rounds * ROUND_CYCLES);
+    u_candidates.push(occ.candidate_beat[3], 0);
+    wait_occasions(target, "flagged before a lane 0 start");
+    check_status("flagged before a lane 0 start");
+  endtask
+
   // ------------------------------------------------------------------
   // Window overflow and snapshot
   // ------------------------------------------------------------------
@@ -2231,6 +2365,7 @@ module elster_prach_tb;
       "backpressure": edge_limit = 220000 + 200000 + 200000;
       "slow":         edge_limit = 250000;
       "window":       edge_limit = 300000 + 900000;
+      "priority":     edge_limit = 700000;
       default:        edge_limit = 300000;
     endcase
 
@@ -2257,6 +2392,7 @@ module elster_prach_tb;
         test_window();
         test_combine_window();
       end
+      "priority":     test_priority();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/unit/model_tb.sv b/tb/unit/model_tb.sv
index 6eabb8d..e0ff1e2 100644
--- a/tb/unit/model_tb.sv
+++ b/tb/unit/model_tb.sv
@@ -8,7 +8,7 @@ module model_tb;
 
   // +wrong=NAME feeds one group of checks a wrong input, to show that the
   // group can fail: step, fold, cordic, fine, window, ingest, candidate,
-  // delay, suggest, slope, full, or cross for the printed cross-check.
+  // order, delay, suggest, slope, full, or cross for the printed cross-check.
   string wrong;
   int    failures;
   int    checks;
@@ -317,6 +317,66 @@ module model_tb;
     check(saturate_dropped(250, 9) == 255 && saturate_dropped(3, 4) == 7, "DROPPED saturates");
   endfunction
 
+  // ------------------------------------------------------------------
+  // Issue order
+  // ------------------------------------------------------------------
+
+  function automatic bit issued_as(occasion model, int order[$]);
+    if (model.issue.size() != order.size() || model.result_data.size() != order.size()) begin
+      return 0;
+    end
+    foreach (order[i]) begin
+      if (model.issue[i] != order[i] || model.result_data[i][28:24] != 5'(order[i])) begin
+        return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  function automatic void check_order();
+    occasion model;
+    int      late;
+
+    // flagged first, each group in arrival order
+    model = new();
+    model.add_candidate(candidate(10, 0, 0, 0, 0));
+    model.add_candidate(candidate(11, 1, 0, 0, 0));
+    model.add_candidate(candidate(12, 0, 1, 0, 0));
+    model.add_candidate(candidate(13, 1, 0, 0, 0));
+    model.add_candidate(candidate(14, 0, 1, 1, 0));
+    model.compute();
+    check(issued_as(model, '{2, 4, 0, 1, 3}), $sformatf("flagged first: issue %p", model.issue));
+    check(model.result_last[4] && !model.result_last[3] && model.result_data[0][30] && model.result_data[0][39:32] == 8'd12,
+          "last beat and fields in issue order");
+
+    // a flagged candidate stored after two have started passes the rest
+    late = (wrong == "order") ? 3 : 2;
+    model = new();
+    for (int i = 0; i < 5; i++) begin
+      model.add_candidate(candidate(20 + i, 0, 0, 0, 0));
+    end
+    model.add_candidate(candidate(30, 0, 1, 1, 0), late);
+    model.compute();
+    check(issued_as(model, '{0, 1, 5, 2, 3, 4}), $sformatf("flagged after two started: issue %p", model.issue));
+
+    // stored after every other candidate has started, it comes last
+    model = new();
+    model.add_candidate(candidate(40, 0, 0, 0, 0));
+    model.add_candidate(candidate(41, 0, 0, 0, 0));
+    model.add_candidate(candidate(42, 0, 1, 1, 0), 2);
+    model.compute();
+    check(issued_as(model, '{0, 1, 2}), $sformatf("flagged after all started: issue %p", model.issue));
+
+    // the 32nd entry flagged, and a flagged beat dropped after it
+    model = new();
+    for (int i = 0; i < 33; i++) begin
+      model.add_candidate(candidate(i, 0, (i >= 31) ? 1 : 0, (i == 32) ? 1 : 0, 0));
+    end
+    model.compute();
+    check(model.issue.size() == CANDIDATES && model.issue[0] == 31 && model.issue[1] == 0 && model.issue[31] == 30
+          && model.result_last[31], "32nd entry flagged");
+  endfunction
+
   // ------------------------------------------------------------------
   // Synthetic delays
   // ------------------------------------------------------------------
@@ -545,6 +605,18 @@ module model_tb;
     model.add_candidate(candidate(250, 1, 1, 1, 0));
     model.compute();
     print_occasion("silent", model);
+
+    // late: flagged candidates stored while others run
+    model = new();
+    model.add_candidate(candidate(1, 0, 0, 0, 0));
+    model.add_candidate(candidate(2, 0, 0, 0, 0));
+    model.add_candidate(candidate(3, 1, 1, 0, 0));
+    model.add_candidate(candidate(4, 0, 0, 0, 0));
+    model.add_candidate(candidate(5, 1, 1, 0, 0), 2);
+    model.add_candidate(candidate(6, 0, 0, 0, 0));
+    model.add_candidate(candidate(7, 0, 1, 1, 0), 5);
+    model.compute();
+    print_occasion("late", model);
   endfunction
 
   // ------------------------------------------------------------------
@@ -565,6 +637,7 @@ module model_tb;
     check_window();
     check_ingest();
     check_candidates();
+    check_order();
     check_delays();
     check_full_occasion();
     print_cross_check();
diff --git a/tb/unit/scheduler_tb.sv b/tb/unit/scheduler_tb.sv
index 46fd864..23c81da 100644
--- a/tb/unit/scheduler_tb.sv
+++ b/tb/unit/scheduler_tb.sv
@@ -142,6 +142,9 @@ module scheduler_tb;
   logic [11:0] stored[32];
   longint      stored_at[32];
   int          zoom_issued[32];
+  int          issue_order[$];
+  longint      occasion_first_round;
+  int          late_overtakes;
   bit          split_issued[32];
   int          zoom_done[32];
   longint      peak_at[32];
@@ -206,6 +209,8 @@ module scheduler_tb;
 
   function automatic void clear_occasion();
     m_count = 0;
+    issue_order.delete();
+    occasion_first_round = -1;
     for (int index = 0; index < 32; index++) begin
       zoom_issued[index]  = 0;
       split_issued[index] = 1'b0;
@@ -239,17 +244,27 @@ module scheduler_tb;
     last_expect.delete();
   endfunction
 
-  // Next LANES ready jobs in order: zoom jobs -8 to 8, then the split-band
-  // job once the peak is known. Candidates stored at edge stored_at count
-  // from two edges later, peaks from the next edge.
+  // Next LANES ready jobs in issue order: zoom jobs -8 to 8, then the
+  // split-band job once the peak is known. Started candidates keep their
+  // order, and the others follow, flagged ones first, each group in arrival
+  // order. Candidates stored at edge stored_at count from two edges later,
+  // peaks from the next edge.
   function automatic void expected_round(longint edge_now, output bit start);
     bit due;
+    int order[$];
+    int cand;
     expect_jobs.delete();
     due = 1'b0;
-    for (int cand = 0; cand < m_count; cand++) begin
-      if (stored_at[cand] > edge_now - 2) begin
-        break;
+    order = issue_order;
+    for (int flagged = 1; flagged >= 0; flagged--) begin
+      for (int waiting = 0; waiting < m_count; waiting++) begin
+        if (zoom_issued[waiting] == 0 && stored_at[waiting] <= edge_now - 2 && stored[waiting][9] == 1'(flagged)) begin
+          order.push_back(waiting);
+        end
       end
+    end
+    foreach (order[index]) begin
+      cand = order[index];
       for (int zoom = zoom_issued[cand]; zoom < 17; zoom++) begin
         if (expect_jobs.size() < LANES) begin
           expect_jobs.push_back('{cand: cand, split: 1'b0, m: zoom - 8});
@@ -343,9 +358,24 @@ module scheduler_tb;
           if (job.split) begin
             split_issued[job.cand] = 1'b1;
           end else begin
+            if (zoom_issued[job.cand] == 0) begin
+              issue_order.push_back(job.cand);
+
+              // a flagged candidate stored during evaluation overtakes
+              for (int earlier = 0; earlier < job.cand; earlier++) begin
+                if (zoom_issued[earlier] == 0 && occasion_first_round >= 0
+                    && stored_at[job.cand] > occasion_first_round) begin
+                  late_overtakes++;
+                  break;
+                end
+              end
+            end
             zoom_issued[job.cand]++;
           end
         end
+        if (occasion_first_round < 0) begin
+          occasion_first_round = now - 1;
+        end
         running.at = now - 1 + ROUND_CYCLES;
         running.jobs = last_expect;
         rounds_running.push_back(running);
@@ -824,6 +854,7 @@ module scheduler_tb;
     end
     feed_gap = 0;
     check(held_by_peak > 0, "a short round waited for a due peak");
+    check(late_overtakes > 0, "a flagged candidate stored during evaluation overtook a waiting one");
     check_against_model("random");
     check_rules("random");
 
diff --git a/tests/cases/model_check.txt b/tests/cases/model_check.txt
index 2b59843..5e3f31e 100644
--- a/tests/cases/model_check.txt
+++ b/tests/cases/model_check.txt
@@ -623,9 +623,9 @@ model fit 4 peak 7 fine 1 cross 18020 11293 slope 365 advance 1711
 model power 5 119064 131592 148951 165831 176220 176213 161617 136765 108910 87219 77964 82446 95957 109479 111730 99348 73477
 model fit 5 peak -4 fine 1 cross 26245 28283 slope 536 advance 313
 model beat 0 104a1e134000212c last 0
-model beat 1 09d0026a21ff56a4 last 0
-model beat 2 104a1e9e0200212c last 0
-model beat 3 01ab643e4302a3e7 last 0
+model beat 1 01ab643e4302a3e7 last 0
+model beat 2 09d0026a21ff56a4 last 0
+model beat 3 104a1e9e0200212c last 0
 model beat 4 0015276a0416d6af last 0
 model beat 5 002b3c1425218139 last 1
 model case edges window 18 short 1 long 1 overflow 1 closed 1 consumed 36 dropped 4 stored 32
@@ -710,33 +710,33 @@ model fit 30 peak 3 fine 0 cross 1430223 -1326231 slope -487 advance 86
 model power 31 571724 893044 61851 844095 1030765 1726746 2841905 3963044 4675101 8569258 5681081 4775725 5297130 3323844 3536770 4961935 1307773
 model fit 31 peak 1 fine 0 cross 1742525 -1011285 slope -343 advance 882
 model beat 0 05a308c44015f3a0 last 0
-model beat 1 0899193621fd8352 last 0
-model beat 2 09b9188e22c4f020 last 0
-model beat 3 05dd038503ee9856 last 0
-model beat 4 068b02dc24f81514 last 0
-model beat 5 07b419c525fbd392 last 0
-model beat 6 05d11eb946fd62dc last 0
-model beat 7 042300ff070ad740 last 0
-model beat 8 07c41afd68fb7714 last 0
-model beat 9 0b6607e8490605de last 0
-model beat 10 05f8184f4a17d4e0 last 0
-model beat 11 079a1d424bf6641a last 0
-model beat 12 055a1b082c149076 last 0
-model beat 13 423803000d248006 last 0
-model beat 14 089f03ce6e040436 last 0
-model beat 15 071d08786feb9790 last 0
-model beat 16 062a1f8f30fe003e last 0
-model beat 17 0775015331f98532 last 0
-model beat 18 069b01241219a242 last 0
-model beat 19 06de211d33ec21d3 last 0
-model beat 20 09ea192e74ea92d2 last 0
-model beat 21 04b861ed15025621 last 0
-model beat 22 071d087876eb9790 last 0
-model beat 23 086907fa570c76fe last 0
-model beat 24 05a308c41815f3a0 last 0
-model beat 25 0984015f79fa05f2 last 0
-model beat 26 0b9605877a20987a last 0
-model beat 27 065308427be59430 last 0
+model beat 1 05d11eb946fd62dc last 0
+model beat 2 07c41afd68fb7714 last 0
+model beat 3 0b6607e8490605de last 0
+model beat 4 05f8184f4a17d4e0 last 0
+model beat 5 079a1d424bf6641a last 0
+model beat 6 089f03ce6e040436 last 0
+model beat 7 071d08786feb9790 last 0
+model beat 8 09ea192e74ea92d2 last 0
+model beat 9 071d087876eb9790 last 0
+model beat 10 086907fa570c76fe last 0
+model beat 11 0984015f79fa05f2 last 0
+model beat 12 0b9605877a20987a last 0
+model beat 13 065308427be59430 last 0
+model beat 14 0899193621fd8352 last 0
+model beat 15 09b9188e22c4f020 last 0
+model beat 16 05dd038503ee9856 last 0
+model beat 17 068b02dc24f81514 last 0
+model beat 18 07b419c525fbd392 last 0
+model beat 19 042300ff070ad740 last 0
+model beat 20 055a1b082c149076 last 0
+model beat 21 423803000d248006 last 0
+model beat 22 062a1f8f30fe003e last 0
+model beat 23 0775015331f98532 last 0
+model beat 24 069b01241219a242 last 0
+model beat 25 06de211d33ec21d3 last 0
+model beat 26 04b861ed15025621 last 0
+model beat 27 05a308c41815f3a0 last 0
 model beat 28 05b91d501ce324fa last 0
 model beat 29 06767be53d255595 last 0
 model beat 30 073803901ee19056 last 0
@@ -780,5 +780,43 @@ model power 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 model fit 0 peak -8 fine 0 cross 0 0 slope 1136 advance 464
 model power 1 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
 model fit 1 peak -8 fine 0 cross 0 0 slope 1136 advance 1760
-model beat 0 0000181e004701d0 last 0
-model beat 1 000018fa614706e0 last 1
+model beat 0 000018fa614706e0 last 0
+model beat 1 0000181e004701d0 last 1
+model case late window 0 short 1 long 0 overflow 0 closed 1 consumed 7 dropped 0 stored 7
+model bank 0 0000000000000000
+model bank 1 0000000000000000
+model bank 2 0000000000000000
+model bank 3 0000000000000000
+model bank 4 0000000000000000
+model bank 5 0000000000000000
+model bank 6 0000000000000000
+model bank 7 0000000000000000
+model bank 8 0000000000000000
+model bank 9 0000000000000000
+model bank 10 0000000000000000
+model bank 11 0000000000000000
+model bank 12 0000000000000000
+model bank 13 0000000000000000
+model bank 14 0000000000000000
+model bank 15 0000000000000000
+model power 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+model fit 0 peak -8 fine 0 cross 0 0 slope 1136 advance 0
+model power 1 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+model fit 1 peak -8 fine 0 cross 0 0 slope 1136 advance 16
+model power 2 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+model fit 2 peak -8 fine 0 cross 0 0 slope 1136 advance 32
+model power 3 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+model fit 3 peak -8 fine 0 cross 0 0 slope 1136 advance 48
+model power 4 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+model fit 4 peak -8 fine 0 cross 0 0 slope 1136 advance 64
+model power 5 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+model fit 5 peak -8 fine 0 cross 0 0 slope 1136 advance 80
+model power 6 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
+model fit 6 peak -8 fine 0 cross 0 0 slope 1136 advance 96
+model beat 0 0000180362470020 last 0
+model beat 1 0000180100470000 last 0
+model beat 2 0000180564470040 last 0
+model beat 3 0000180201470010 last 0
+model beat 4 0000180403470030 last 0
+model beat 5 0000180746470060 last 0
+model beat 6 0000180605470050 last 1
