// ----------------------------------------------------------------------
// scheduler_tb.sv   Unit test of the scheduler
// ----------------------------------------------------------------------

module scheduler_tb;

  import prach_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam longint ROUND_CYCLES   = 2224;
  localparam longint RESULT_LATENCY = 60;
  localparam int START_SLACK    = LANES + 16;
  localparam int INGEST_CYCLES  = 2400;

  // rounds that 32 candidates take, by lane count
  function automatic int table_rounds(int lanes);
    case (lanes)
      3:       return 193;
      4:       return 145;
      5:       return 116;
      6:       return 97;
      default: return -1;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   rst;
  logic                   cand_valid;
  logic                   cand_ready;
  logic [11:0]            cand_data;
  logic                   cfg_enable;
  logic                   samp_open;
  logic                   ingest_started;
  logic                   ingest_done;
  logic                   bank_re;
  logic [7:0]             bank_raddr;
  logic                   tick_valid;
  logic                   tick_first;
  logic                   tick_mid;
  logic                   tick_last;
  logic                   tick_round_first;
  logic [3:0]             tick_slot;
  logic [LANES-1:0]       job_valid;
  logic [LANES-1:0]       job_root;
  logic [LANES-1:0]       job_split;
  logic [LANES-1:0][23:0] job_step;
  logic [LANES-1:0][19:0] job_tag;
  logic                   peak_valid;
  logic [4:0]             peak_cand;
  logic [4:0]             peak_m;
  logic                   result_full;
  logic                   occasion_end;
  logic [5:0]             accepted_count;
  logic                   closing_seen;
  logic [1:0]             phase;
  logic                   dropped;

  always #0.5 clk = ~clk;

  scheduler #(
    .LANES (LANES)
  ) dut (.*);

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int failures;
  int checks;
  int faults;
  int faults_seen;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 30) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endfunction

  // cycle-by-cycle rules, counted at the end of each test
  function automatic void rule(bit condition, string what);
    if (!condition) begin
      faults++;
      if (faults <= 30) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endfunction

  function automatic void check_rules(string name);
    check(faults == faults_seen, $sformatf("%s: %0d cycle rules broken", name, faults - faults_seen));
    faults_seen = faults;
  endfunction

  // ------------------------------------------------------------------
  // Reference state
  // ------------------------------------------------------------------

  typedef struct {
    int  cand;
    bit  split;
    int  m;
  } job_t;

  typedef struct {
    longint at;
    job_t   jobs[$];
  } round_t;

  typedef struct {
    longint at;
    int     cand;
    int     m;
  } peak_t;

  // candidate port, cycle by cycle
  longint      now;
  bit          rst_q = 1'b1;
  bit          resetting;
  bit          beat_pending;
  logic [11:0] beat_value;
  bit          m_closing;
  bit          m_dropping;
  bit          m_hold;
  int          m_count;
  bit          m_dropped;
  int          dropped_pulses;
  int          dropped_expected;

  // store and jobs of the occasion
  logic [11:0] stored[32];
  longint      stored_at[32];
  int          zoom_issued[32];
  bit          split_issued[32];
  int          zoom_done[32];
  longint      peak_at[32];
  int          peak_value[32];

  round_t      rounds_running[$];
  peak_t       peaks[$];
  longint      result_at[$];

  // expectation for a round start at the current edge
  job_t        expect_jobs[$];
  job_t        last_expect[$];
  bit          expect_start;
  bit          last_expect_start;
  int          missed;
  int          ready_low;
  bit          last_boundary;
  int          late_starts;
  longint      peak_latency = 40;
  int          held_by_result;
  int          held_by_peak;

  // fake fit result register
  bit          res_valid;
  bit          res_last;
  bit          res_ready;
  int          loaded;
  bit          closing_used;
  bit          end_pulse;
  int          results_taken;
  int          result_stall;

  // round bookkeeping
  int          rounds;
  longint      first_start;
  longint      last_end;
  longint      gap_cycles;
  int          exp_k;
  int          exp_slot;
  bit          in_round;
  int          occasions;

  // ingest emulation
  int          ingest_state;
  int          ingest_wait;
  int          phase_model;

  // candidate feed
  logic [11:0] feed[$];
  logic [11:0] sent[$];
  int          feed_gap;

  logic [1:0]             phase_q;
  logic                   enable_q;
  logic [LANES-1:0]       job_valid_q;
  logic [LANES-1:0][23:0] job_step_q;
  logic [LANES-1:0][19:0] job_tag_q;

  function automatic logic [11:0] beat(int bin, int root, int priority_flag, int last, int empty);
    return {1'(empty), 1'(last), 1'(priority_flag), 1'(root), 8'(bin)};
  endfunction

  function automatic void clear_occasion();
    m_count = 0;
    for (int index = 0; index < 32; index++) begin
      zoom_issued[index]  = 0;
      split_issued[index] = 1'b0;
      zoom_done[index]    = 0;
      peak_at[index]      = -1;
      peak_value[index]   = 0;
      stored_at[index]    = -1;
    end
  endfunction

  function automatic void reset_model();
    clear_occasion();
    beat_pending = 1'b0;
    m_closing    = 1'b0;
    m_dropping   = 1'b0;
    m_hold       = 1'b0;
    m_dropped    = 1'b0;
    rounds_running.delete();
    peaks.delete();
    result_at.delete();
    res_valid    = 1'b0;
    res_last     = 1'b0;
    results_taken = 0;
    loaded       = 0;
    closing_used = 1'b0;
    end_pulse    = 1'b0;
    in_round     = 1'b0;
    missed       = 0;
    phase_model  = 0;
    last_expect_start = 1'b0;
    last_expect.delete();
  endfunction

  // Next LANES ready jobs in order: zoom jobs -8 to 8, then the split-band
  // job once the peak is known. Candidates stored at edge stored_at count
  // from two edges later, peaks from the next edge.
  function automatic void expected_round(longint edge_now, output bit start);
    bit due;
    expect_jobs.delete();
    due = 1'b0;
    for (int cand = 0; cand < m_count; cand++) begin
      if (stored_at[cand] > edge_now - 2) begin
        break;
      end
      for (int zoom = zoom_issued[cand]; zoom < 17; zoom++) begin
        if (expect_jobs.size() < LANES) begin
          expect_jobs.push_back('{cand: cand, split: 1'b0, m: zoom - 8});
        end
      end
      if (zoom_issued[cand] == 17 && !split_issued[cand]) begin
        if (peak_at[cand] >= 0 && peak_at[cand] < edge_now) begin
          if (expect_jobs.size() < LANES) begin
            expect_jobs.push_back('{cand: cand, split: 1'b1, m: peak_value[cand]});
          end
        end else begin
          due = 1'b1;
        end
      end
    end
    start = (!tick_valid || (tick_last && tick_slot == 4'd15))
         && phase == 2'd2
         && !result_full
         && expect_jobs.size() > 0
         && (expect_jobs.size() == LANES || !due);

    // how often the two waiting rules were in play
    if ((!tick_valid || (tick_last && tick_slot == 4'd15)) && phase == 2'd2 && expect_jobs.size() > 0) begin
      if (result_full) begin
        held_by_result++;
      end else if (expect_jobs.size() < LANES && due) begin
        held_by_peak++;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Edge monitor and reference
  // ------------------------------------------------------------------

  bit     beat_now;
  bit     closes;
  bit     discard;
  bit     store;
  bit     ending;
  round_t running;
  job_t   job;
  logic [19:0] tag_want;

  always @(posedge clk) begin
    now++;
    resetting = rst_q;
    rst_q     = rst;

    if (resetting) begin
      rule(!cand_ready, "cand_ready low in reset");
      reset_model();
      job_valid_q = job_valid;
      job_step_q  = job_step;
      job_tag_q   = job_tag;
      phase_q     = 2'd3;
    end else begin

      // register outputs against the reference
      rule(accepted_count == 6'(m_count), $sformatf("accepted_count %0d, want %0d", accepted_count, m_count));
      rule(closing_seen == (m_closing && phase == 2'd2), "closing_seen");
      rule(dropped == m_dropped, "dropped pulse");
      rule(phase == 2'(phase_model), $sformatf("phase %0d, want %0d", phase, phase_model));
      rule(bank_re == tick_valid, "bank_re with tick_valid");
      rule(samp_open == (phase_q == 2'd0 && enable_q), "samp_open from phase and enable");
      if (m_hold) begin
        rule(!cand_ready, "cand_ready low from the closing beat to the end");
        ready_low = 0;
      end else if (!cand_ready) begin
        ready_low++;
        rule(ready_low <= 2, "cand_ready low without a closing beat");
      end else begin
        ready_low = 0;
      end
      if (dropped) begin
        dropped_pulses++;
      end

      // round start at the previous edge
      if (tick_round_first) begin
        rule(last_expect_start, $sformatf("round started at edge %0d against the start rule", now - 1));
        rule(job_valid == LANES'((1 << last_expect.size()) - 1), "job_valid of the round");
        for (int lane = 0; lane < last_expect.size(); lane++) begin
          job = last_expect[lane];
          tag_want = {stored[job.cand][9], stored[job.cand][8], stored[job.cand][7:0], 5'(job.m), 5'(job.cand)};
          rule(job_tag[lane] == tag_want, $sformatf("round %0d lane %0d tag %h, want %h", rounds, lane, job_tag[lane], tag_want));
          rule(job_split[lane] == job.split, $sformatf("round %0d lane %0d split", rounds, lane));
          rule(job_root[lane] == stored[job.cand][8], $sformatf("round %0d lane %0d root", rounds, lane));
          rule(job_step[lane] == phase_step(frequency_index(int'(stored[job.cand][7:0]), job.m)),
                $sformatf("round %0d lane %0d step", rounds, lane));
          if (job.split) begin
            split_issued[job.cand] = 1'b1;
          end else begin
            zoom_issued[job.cand]++;
          end
        end
        running.at = now - 1 + ROUND_CYCLES;
        running.jobs = last_expect;
        rounds_running.push_back(running);
        if (rounds == 0) begin
          first_start = now - 1;
        end else if (now - 1 > last_end) begin
          gap_cycles += now - 1 - last_end;
        end
        last_end = now - 1 + ROUND_CYCLES;
        rounds++;
        rule(!in_round || exp_k == 0 && exp_slot == 16, "round starts after the last tick");
        in_round = 1'b1;
        exp_k    = 0;
        exp_slot = 0;
        missed   = 0;
      end else if (last_expect_start) begin
        if (missed == 0 && last_boundary) begin
          late_starts++;
        end
        missed++;
        rule(missed <= START_SLACK, $sformatf("round start held back %0d cycles", missed));
      end else begin
        missed = 0;
      end

      // job registers change only with the first tick of a round
      rule(tick_round_first || (job_valid == job_valid_q && job_step == job_step_q && job_tag == job_tag_q),
            "job registers change outside a round start");
      job_valid_q = job_valid;
      job_step_q  = job_step;
      job_tag_q   = job_tag;

      // ticks of a running round
      if (in_round && exp_slot < 16) begin
        rule(tick_valid, "tick_valid through the round");
        rule(bank_raddr == 8'(exp_k), $sformatf("bank_raddr %0d, want %0d", bank_raddr, exp_k));
        rule(tick_slot == 4'(exp_slot), "tick_slot");
        rule(tick_first == (exp_k == 0), "tick_first");
        rule(tick_mid == (exp_k == 69), "tick_mid");
        rule(tick_last == (exp_k == 138), "tick_last");
        rule(tick_round_first == (exp_k == 0 && exp_slot == 0), "tick_round_first");
        exp_k++;
        if (exp_k == 139) begin
          exp_k = 0;
          exp_slot++;
        end
      end else begin
        rule(!tick_valid, "no tick outside a round");
        in_round = 1'b0;
      end

      // finished rounds feed the fake fit
      while (rounds_running.size() > 0 && rounds_running[0].at <= now) begin
        running = rounds_running.pop_front();
        foreach (running.jobs[index]) begin
          job = running.jobs[index];
          if (job.split) begin
            result_at.push_back(now + RESULT_LATENCY);
          end else begin
            zoom_done[job.cand]++;
            if (zoom_done[job.cand] == 17) begin
              peaks.push_back('{at: now + peak_latency, cand: job.cand, m: peak_value[job.cand]});
            end
          end
        end
      end

      // peak taken at this edge
      if (peak_valid) begin
        peak_at[peak_cand] = now;
      end

      // result register and its consumer
      if (res_valid && res_ready) begin
        results_taken++;
        res_valid = 1'b0;
        if (res_last) begin
          loaded       = 0;
          closing_used = 1'b1;
          end_pulse    = 1'b1;
        end
      end else begin
        end_pulse = 1'b0;
      end
      if (!closing_seen) begin
        closing_used = 1'b0;
      end
      if (!res_valid && !end_pulse) begin
        if (result_at.size() > 0 && result_at[0] <= now) begin
          if (loaded + 1 != int'(accepted_count) || (closing_seen && !closing_used)) begin
            void'(result_at.pop_front());
            res_valid = 1'b1;
            res_last  = loaded + 1 == int'(accepted_count);
            loaded++;
          end
        end else if (closing_seen && !closing_used && accepted_count == 0 && loaded == 0) begin
          res_valid = 1'b1;
          res_last  = 1'b1;
          loaded++;
        end
      end

      // beat taken at the previous edge, processed now as the unit does
      ending = occasion_end && phase == 2'd2;
      m_dropped = 1'b0;
      if (beat_pending) begin
        discard = m_dropping || m_closing;
        store   = !discard && !beat_value[11];
        closes  = !discard && beat_value[10];
        m_dropped = discard || (beat_value[11] && !beat_value[10]);
        if (m_dropped) begin
          dropped_expected++;
        end
        m_hold = m_hold || (beat_value[10] && !(m_dropping && !m_closing));
        if (store) begin
          stored[m_count]     = beat_value;
          stored_at[m_count]  = now;
          peak_value[m_count] = $urandom_range(0, 16) - 8;
          m_count++;
        end
        if (store && !beat_value[10] && m_count == 32) begin
          m_closing  = 1'b1;
          m_dropping = 1'b1;
        end else if (beat_value[10]) begin
          m_dropping = 1'b0;
        end
        if (closes) begin
          m_closing = 1'b1;
        end
      end
      if (ending) begin
        rule(rounds_running.size() == 0 && result_at.size() == 0, "occasion ends with every job done");
        rule(results_taken == (m_count == 0 ? 1 : m_count), $sformatf("%0d results for %0d candidates", results_taken, m_count));
        for (int cand = 0; cand < m_count; cand++) begin
          rule(zoom_issued[cand] == 17 && split_issued[cand], $sformatf("candidate %0d fully issued", cand));
        end
        occasions++;
        results_taken = 0;
        clear_occasion();
        m_closing = 1'b0;
        m_hold    = 1'b0;
        peaks.delete();
      end
      beat_pending = cand_valid && cand_ready;
      beat_value   = cand_data;

      // phase follows the ingest pulses and the end of the occasion
      case (phase_model)
        0: begin
          if (ingest_started) begin
            phase_model = 1;
          end
        end
        1: begin
          if (ingest_done) begin
            phase_model = 2;
          end
        end
        default: begin
          if (ending) begin
            phase_model = 0;
          end
        end
      endcase

      phase_q  = phase;
      enable_q = cfg_enable;

      // what a round start at this edge must look like
      last_boundary = tick_valid && tick_last && tick_slot == 4'd15;
      expected_round(now, expect_start);
      last_expect       = expect_jobs;
      last_expect_start = expect_start;
    end
  end

  // ------------------------------------------------------------------
  // Drivers
  // ------------------------------------------------------------------

  // fake fit outputs and consumer
  always @(negedge clk) begin
    peak_valid = 1'b0;
    if (peaks.size() > 0 && peaks[0].at <= now) begin
      peak_valid = 1'b1;
      peak_cand  = 5'(peaks[0].cand);
      peak_m     = 5'(peaks[0].m);
      void'(peaks.pop_front());
    end
    result_full  = res_valid;
    occasion_end = end_pulse;
    if (result_stall > 0) begin
      res_ready = 1'b0;
      result_stall--;
    end else begin
      res_ready = 1'b1;
    end
  end

  // ingest: starts when the sample port opens, ends INGEST_CYCLES later
  always @(negedge clk) begin
    ingest_started = 1'b0;
    ingest_done    = 1'b0;
    if (rst_q) begin
      ingest_state = 0;
    end else begin
      case (ingest_state)
        0: begin
          if (samp_open) begin
            ingest_wait  = $urandom_range(1, 50);
            ingest_state = 1;
          end
        end
        1: begin
          ingest_wait--;
          if (ingest_wait == 0) begin
            ingest_started = 1'b1;
            ingest_wait    = INGEST_CYCLES;
            ingest_state   = 2;
          end
        end
        2: begin
          ingest_wait--;
          if (ingest_wait == 0) begin
            ingest_done  = 1'b1;
            ingest_state = 3;
          end
        end
        default: begin
          if (phase == 2'd0) begin
            ingest_state = 0;
          end
        end
      endcase
    end
  end

  // candidate feed, with random gaps up to feed_gap cycles
  initial begin
    cand_valid = 1'b0;
    cand_data  = '0;
    forever begin
      @(negedge clk);
      if (feed.size() > 0) begin
        cand_valid = 1'b1;
        cand_data  = feed[0];
        do begin
          @(posedge clk);
        end while (!cand_ready);
        sent.push_back(feed.pop_front());
        if (feed_gap > 0) begin
          @(negedge clk);
          cand_valid = 1'b0;
          repeat ($urandom_range(0, feed_gap)) @(negedge clk);
        end
      end else begin
        cand_valid = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  task automatic wait_occasions(int target, longint limit);
    longint start;
    start = now;
    while (occasions < target) begin
      @(posedge clk);
      if (now - start > limit) begin
        $fatal(1, "scheduler_tb: occasion %0d not ended within %0d cycles", target, limit);
      end
    end
  endtask

  task automatic wait_feed();
    while (feed.size() > 0) begin
      @(posedge clk);
    end
  endtask

  function automatic void push_occasion(int stored_count, int extra, bit with_last, int empty_beats);
    int beats;
    beats = stored_count + extra;
    for (int index = 0; index < beats; index++) begin
      if (empty_beats > 0 && $urandom_range(0, 3) == 0) begin
        feed.push_back(beat(0, 0, 0, 0, 1));
        empty_beats--;
      end
      feed.push_back(beat($urandom_range(0, 255), $urandom_range(0, 1), $urandom_range(0, 1),
                          int'(with_last && index == beats - 1), 0));
    end
  endfunction

  // outcome of the whole feed by the reference model
  task automatic check_against_model(string name);
    occasion model;
    int      stored_total;
    int      dropped_total;
    logic [11:0] rest[$];

    rest = sent;
    stored_total  = 0;
    dropped_total = 0;
    while (rest.size() > 0) begin
      model = new();
      foreach (rest[index]) begin
        model.add_candidate(rest[index]);
      end
      model.take_candidates();
      stored_total  += model.stored.size();
      dropped_total += model.dropped;
      check(model.consumed > 0, $sformatf("%s: model takes a beat", name));
      repeat (model.consumed) void'(rest.pop_front());
    end
    check(dropped_pulses == dropped_total, $sformatf("%s: %0d dropped pulses, model %0d", name, dropped_pulses, dropped_total));
    sent.delete();
    dropped_pulses   = 0;
    dropped_expected = 0;
  endtask

  // ------------------------------------------------------------------
  // Phase step of every frequency index
  // ------------------------------------------------------------------

  logic [7:0]  probe_bin;
  logic [4:0]  probe_offset;
  logic [23:0] probe_step;
  bit          probe_on;
  bit          probe_valid[$];
  int          probe_bins[$];
  int          probe_offsets[$];
  int          probe_bad;
  bit          probe_seen[1112];

  scheduler_step u_probe (
    .clk    (clk),
    .bin    (probe_bin),
    .offset (probe_offset),
    .step   (probe_step)
  );

  // the step leaves four edges after its inputs are taken
  always @(posedge clk) begin
    int j;
    probe_valid.push_back(probe_on);
    probe_bins.push_back(int'(probe_bin));
    probe_offsets.push_back(int'($signed(probe_offset)));
    if (probe_bins.size() > 4) begin
      j = frequency_index(probe_bins.pop_front(), probe_offsets.pop_front());
      if (probe_valid.pop_front()) begin
        probe_seen[j] = 1'b1;
        if (probe_step != 24'(((longint'(j) << 22) + 139) / 278)) begin
          probe_bad++;
        end
      end
    end
  end

  task automatic sweep_steps();
    int covered;
    probe_on = 1'b1;
    for (int bin = 0; bin < 256; bin++) begin
      for (int offset = -8; offset <= 8; offset++) begin
        @(negedge clk);
        probe_bin    = 8'(bin);
        probe_offset = 5'(offset);
      end
    end
    @(negedge clk);
    probe_on = 1'b0;
    repeat (6) @(negedge clk);
    covered = 0;
    foreach (probe_seen[j]) begin
      covered += int'(probe_seen[j]);
    end
    check(covered == 1112, $sformatf("step sweep covers %0d of 1112 frequency indices", covered));
    check(probe_bad == 0, $sformatf("step sweep: %0d steps differ from floor((j 2^22 + 139) / 278)", probe_bad));
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  longint limit;
  int     target;
  int     count;

  initial begin
    rst          = 1'b1;
    cfg_enable   = 1'b0;
    feed_gap     = 0;
    result_stall = 0;
    probe_on     = 1'b0;
    now          = 0;
    reset_model();
    repeat (6) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // the sample port stays shut while the enable is clear
    sweep_steps();
    check(ingest_state == 0 && phase == 2'd0, "no occasion starts while the enable is clear");
    cfg_enable = 1'b1;

    // throughput: 32 candidates ahead of evaluation, results taken at once
    push_occasion(32, 0, 1'b1, 0);
    rounds      = 0;
    gap_cycles  = 0;
    late_starts = 0;
    wait_occasions(1, 500000);
    check(late_starts == 0, $sformatf("%0d rounds started late although the rule held at the boundary", late_starts));
    check(rounds == table_rounds(LANES), $sformatf("32 candidates took %0d rounds, table %0d", rounds, table_rounds(LANES)));
    $display("scheduler_tb: LANES %0d, 32 candidates in %0d rounds, %0d cycles from first to last round, %0d waiting",
             LANES, rounds, last_end - first_start, gap_cycles);
    check_against_model("throughput");
    check_rules("throughput");

    // an empty occasion
    push_occasion(0, 0, 1'b0, 0);
    feed.push_back(beat(0, 0, 0, 1, 1));
    wait_occasions(2, 20000);

    // empty beats without last, then last with empty after stored candidates
    push_occasion(3, 0, 1'b0, 3);
    feed.push_back(beat(0, 0, 0, 1, 1));
    wait_occasions(3, 200000);

    // 33 and 40 candidates: beats after the 32nd are dropped up to last
    push_occasion(32, 1, 1'b1, 0);
    wait_occasions(4, 500000);
    push_occasion(32, 8, 1'b1, 0);
    wait_occasions(5, 500000);
    check_against_model("closing rules");
    check_rules("closing rules");

    // 32 candidates whose last comes after the occasion ended
    push_occasion(32, 0, 1'b0, 0);
    wait_occasions(6, 500000);
    feed.push_back(beat(5, 0, 0, 0, 0));
    feed.push_back(beat(6, 0, 0, 1, 0));
    push_occasion(2, 0, 1'b1, 0);
    wait_occasions(7, 200000);
    check_against_model("late last");
    check_rules("late last");

    // Slow candidates during evaluation and a held result port. One
    // occasion has peaks that come six rounds late, so that a short round
    // must wait for one.
    for (int index = 0; index < 4; index++) begin
      feed_gap = $urandom_range(0, 3000);
      count = $urandom_range(1, 36);
      peak_latency = (index == 1) ? 6 * ROUND_CYCLES : 40;
      if (index == 1) begin
        feed_gap = 0;
        count    = 2;
      end
      push_occasion(count > 32 ? 32 : count, count > 32 ? count - 32 : 0, 1'b1, $urandom_range(0, 2));
      target = occasions + 1;
      fork
        begin
          wait_occasions(target, 3000000);
        end
        begin
          repeat (5) begin
            wait (result_full);
            repeat ($urandom_range(0, 200)) @(negedge clk);
            result_stall = $urandom_range(1, 3 * 2224);
            wait (result_stall == 0);
          end
        end
      join_any
      disable fork;
      wait_occasions(target, 3000000);
    end
    feed_gap = 0;
    check(held_by_peak > 0, "a short round waited for a due peak");
    check_against_model("random");
    check_rules("random");

    // a result that is not taken stops the rounds
    held_by_result = 0;
    push_occasion(8, 0, 1'b1, 0);
    wait (result_full);
    result_stall = 8 * 2224;
    wait_occasions(occasions + 1, 500000);
    check(held_by_result > 2224, $sformatf("rounds held %0d cycles by a waiting result", held_by_result));
    check_rules("held result");

    // reset during evaluation, then a candidate in the first cycle after it
    push_occasion(20, 0, 1'b1, 0);
    repeat (30000) @(negedge clk);
    rst = 1'b1;
    repeat (6) @(negedge clk);
    sent.delete();
    dropped_pulses = 0;
    push_occasion(10, 0, 1'b1, 0);
    rst = 1'b0;
    target = occasions + 1;
    wait_occasions(target, 500000);
    check_against_model("after reset");
    check_rules("after reset");

    repeat (10) @(negedge clk);
    $display("scheduler_tb: %0d occasions, %0d passed, %0d failed", occasions, checks - failures, failures);
    if (failures > 0) begin
      $fatal(1, "scheduler_tb: FAILED");
    end
    $finish;
  end

endmodule
