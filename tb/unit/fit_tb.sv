// ----------------------------------------------------------------------
// fit_tb.sv   Unit testbench of the fit and result port
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module fit_tb;

  parameter int LANES     = 4;
  parameter int OCCASIONS = 40;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic        clk            = 1'b0;
  logic        rst            = 1'b1;
  logic        scan_en        = 1'b0;
  logic        jr_valid       = 1'b0;
  logic        jr_split       = 1'b0;
  logic [19:0] jr_tag         = '0;
  logic [28:0] jr_re          = '0;
  logic [28:0] jr_im          = '0;
  logic        peak_valid;
  logic [4:0]  peak_cand;
  logic [4:0]  peak_m;
  logic [5:0]  accepted_count = '0;
  logic        closing_seen   = 1'b0;
  logic        result_full;
  logic        occasion_end;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready     = 1'b1;

  fit dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .jr_valid       (jr_valid),
    .jr_split       (jr_split),
    .jr_tag         (jr_tag),
    .jr_re          (jr_re),
    .jr_im          (jr_im),
    .peak_valid     (peak_valid),
    .peak_cand      (peak_cand),
    .peak_m         (peak_m),
    .accepted_count (accepted_count),
    .closing_seen   (closing_seen),
    .result_full    (result_full),
    .occasion_end   (occasion_end),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready)
  );

  always #0.5 clk = ~clk;

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  localparam longint ANGLE[14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

  function automatic int slope_of(longint x_re, longint x_im);
    longint x;
    longint y;
    longint z;
    longint x_next;
    if (x_re < 0) begin
      x = -x_re;
      y = -x_im;
      z = 32768;
    end else begin
      x = x_re;
      y = x_im;
      z = 0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - ANGLE[i];
      end
      x = x_next;
    end
    return int'(((z + 8) >>> 4) & 'hFFF);
  endfunction

  function automatic int peak_of(longint power[17]);
    int best;
    best = 0;
    for (int i = 1; i < 17; i++) begin
      if (power[i] > power[best]) begin
        best = i;
      end
    end
    return best;
  endfunction

  function automatic int fine_of(longint power[17], int best);
    longint left;
    longint middle;
    longint right;
    longint curvature;
    if (best == 0 || best == 16) begin
      return 0;
    end
    left      = power[best - 1];
    middle    = power[best];
    right     = power[best + 1];
    curvature = 2 * middle - left - right;
    if (curvature > 0 && 2 * (right - left) >= curvature) begin
      return 1;
    end
    if (curvature > 0 && 2 * (left - right) >= curvature) begin
      return -1;
    end
    return 0;
  endfunction

  // ------------------------------------------------------------------
  // Occasion data
  // ------------------------------------------------------------------

  typedef struct {
    bit [7:0]  bin;
    bit        root;
    bit        priority_flag;
    longint    power[17];
    longint    cross_re;
    longint    cross_im;
    int        peak;
    bit [63:0] beat;
  } candidate_t;

  candidate_t candidate[32];
  int         count;
  int         arrival[32];
  int         closing_time;
  bit         peak_known[32];
  int         next_peak;
  int         beats_seen;
  int         errors         = 0;

  int         fine_count[3]  = '{0, 0, 0};
  int         edge_count     = 0;
  int         negative_count = 0;
  int         held_count     = 0;
  int         empty_count    = 0;
  int         stall_cycles   = 0;
  int         beat_total     = 0;

  // Shapes: 0 noise, 1 to 4 a parabola whose vertex lies off the grid (centre
  // in eighths), 5 coarse levels with ties, 6 and 7 ramps, 8 flat.
  function automatic longint draw_power(int shape, longint m, longint centre, longint height);
    longint value;
    case (shape)
      0:          value = longint'($urandom_range(0, 32'h0800_0000));
      1, 2, 3, 4: value = height - ((8 * m - centre) * (8 * m - centre)) * longint'($urandom_range(1, 1 << 13))
                          + longint'($urandom_range(0, 1 << 10));
      5:          value = longint'($urandom_range(0, 3)) * (longint'(1) << 25);
      6:          value = (m + 8) << 22;
      7:          value = (8 - m) << 22;
      default:    value = 64'd5000;
    endcase
    if (value < 0) begin
      value = 0;
    end
    if (value > (longint'(1) << 27)) begin
      value = longint'(1) << 27;
    end
    return value;
  endfunction

  function automatic longint draw_cross();
    int kind;
    kind = $urandom_range(0, 7);
    case (kind)
      0: return -(longint'(1) << 28);
      1: return (longint'(1) << 28) - 1;
      2: return 0;
      3: return longint'($urandom_range(0, 2000)) - 1000;
      default: return longint'($signed(29'($urandom())));
    endcase
  endfunction

  // Bins where the advance wraps, at either end
  localparam bit [7:0] EDGE_BINS[6] = '{8'd0, 8'd1, 8'd138, 8'd139, 8'd140, 8'd255};

  task automatic make_occasion(input int size);
    int     shape;
    int     centre;
    longint height;
    int     advance;
    int     fine;
    count = size;
    for (int c = 0; c < size; c++) begin
      shape  = $urandom_range(0, 8);
      centre = $urandom_range(0, 128) - 64;
      height = longint'($urandom_range(1 << 24, 1 << 27));
      candidate[c].bin           = $urandom_range(0, 3) == 0 ? EDGE_BINS[$urandom_range(0, 5)] : 8'($urandom());
      candidate[c].root          = 1'($urandom());
      candidate[c].priority_flag = 1'($urandom());
      for (int i = 0; i < 17; i++) begin
        candidate[c].power[i] = draw_power(shape, longint'(i) - 8, longint'(centre), height);
      end
      candidate[c].cross_re = draw_cross();
      candidate[c].cross_im = draw_cross();
      candidate[c].peak     = peak_of(candidate[c].power);
      fine    = fine_of(candidate[c].power, candidate[c].peak);
      advance = 16 * (candidate[c].bin >= 139 ? int'(candidate[c].bin) - 139 : int'(candidate[c].bin))
              + 2 * (candidate[c].peak - 8) + fine;
      advance = (advance + 2224) % 2224;
      candidate[c].beat = {16'(candidate[c].power[candidate[c].peak] >> 12),
                      1'b0,
                      2'(fine),
                      5'(candidate[c].peak - 8),
                      candidate[c].bin,
                      1'b0,
                      candidate[c].priority_flag,
                      candidate[c].root,
                      5'(c),
                      12'(slope_of(candidate[c].cross_re, candidate[c].cross_im)),
                      12'(advance)};
      fine_count[fine + 1]++;
      if (candidate[c].peak == 0 || candidate[c].peak == 16) begin
        edge_count++;
      end
      if (candidate[c].cross_re < 0) begin
        negative_count++;
      end
      peak_known[c] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Scheduler stand-in
  // ------------------------------------------------------------------

  // Jobs are numbered 18 * c + k, with k = 0 to 16 the zoom offsets and
  // k = 17 the split-band job.
  bit     issued[576];
  int     first_open;
  int     round_jobs[$];
  int     round_end;
  bit     round_active;
  int     emit_job[$];
  int     emit_time[$];
  int     now        = 0;
  int     last_split;
  int     ready_mode;

  function automatic bit job_ready(int job);
    int c;
    c = job / 18;
    if (job % 18 == 17) begin
      return peak_known[c];
    end
    return c < int'(accepted_count);
  endfunction

  function automatic bit split_due();
    for (int c = 0; c < count; c++) begin
      if (issued[18 * c + 16] && !issued[18 * c + 17] && !peak_known[c]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic schedule();
    int taken[$];
    if (round_active && now >= round_end) begin
      int offset;
      offset = $urandom_range(2, 6);
      foreach (round_jobs[i]) begin
        emit_job.push_back(round_jobs[i]);
        emit_time.push_back(now + offset);
        offset += $urandom_range(1, 3);
      end
      round_jobs.delete();
      round_active = 1'b0;
    end
    if (round_active) begin
      return;
    end
    for (int job = first_open; job < 18 * count && taken.size() < LANES; job++) begin
      if (!issued[job] && job_ready(job)) begin
        taken.push_back(job);
      end else if (!issued[job] && job % 18 != 17) begin
        break;
      end
    end
    if (result_full || taken.size() == 0 || (taken.size() < LANES && split_due())) begin
      return;
    end
    foreach (taken[i]) begin
      issued[taken[i]] = 1'b1;
      round_jobs.push_back(taken[i]);
    end
    while (first_open < 18 * count && issued[first_open]) begin
      first_open++;
    end
    round_active = 1'b1;
    round_end    = now + $urandom_range(48, 80);
  endtask

  task automatic drive_result();
    int job;
    int c;
    int k;
    jr_valid = 1'b0;
    jr_split = 1'b0;
    jr_tag   = 20'hBAD;
    jr_re    = 29'h1BADBAD;
    jr_im    = 29'h1BADBAD;
    if (emit_time.size() == 0 || emit_time[0] > now) begin
      return;
    end
    void'(emit_time.pop_front());
    job = emit_job.pop_front();
    c   = job / 18;
    k   = job % 18;
    jr_valid = 1'b1;
    jr_split = k == 17;
    if (k == 17) begin
      last_split = now;
      jr_tag = {candidate[c].priority_flag, candidate[c].root, candidate[c].bin, 5'(candidate[c].peak - 8), 5'(c)};
      jr_re  = 29'(candidate[c].cross_re);
      jr_im  = 29'(candidate[c].cross_im);
    end else begin
      jr_tag = {candidate[c].priority_flag, candidate[c].root, candidate[c].bin, 5'(k - 8), 5'(c)};
      jr_re  = 29'(candidate[c].power[k]);
      jr_im  = '0;
    end
  endtask

  task automatic drive_ready();
    case (ready_mode)
      0:       res_tready = 1'b1;
      1:       res_tready = $urandom_range(0, 1) == 1;
      2:       res_tready = $urandom_range(0, 9) == 0;
      default: res_tready = ((now / 300) % 2) == 1;
    endcase
  endtask

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------

  bit          checking       = 1'b0;
  bit          in_reset       = 1'b0;
  bit          in_reset_late  = 1'b0;
  bit          closing_raised = 1'b0;
  bit          ended          = 1'b0;
  logic        accept_last    = 1'b0;
  logic        held_valid     = 1'b0;
  logic [63:0] held_data      = '0;
  logic        held_last      = 1'b0;

  always @(posedge clk) begin
    accept_last <= res_tvalid && res_tready && res_tlast;
    held_valid  <= res_tvalid && !res_tready;
    held_data   <= res_tdata;
    held_last   <= res_tlast;
    if (in_reset && res_tvalid) begin
      $error("res_tvalid high during reset");
      errors++;
    end
    if (in_reset_late && (peak_valid || occasion_end)) begin
      $error("pulse during reset");
      errors++;
    end
    if (checking) begin
      if (result_full !== res_tvalid) begin
        $error("result_full %b with res_tvalid %b", result_full, res_tvalid);
        errors++;
      end
      if (held_valid && (!res_tvalid || res_tdata !== held_data || res_tlast !== held_last)) begin
        $error("result beat changed while not accepted");
        errors++;
      end
      if (occasion_end !== accept_last) begin
        $error("occasion_end %b, expected %b", occasion_end, accept_last);
        errors++;
      end
      if (occasion_end) begin
        ended = 1'b1;
      end
      if (res_tvalid && !res_tready) begin
        stall_cycles++;
      end
      if (res_tvalid && res_tlast && !closing_raised) begin
        $error("last beat shown before the closing candidate");
        errors++;
      end
      if (peak_valid) begin
        if (next_peak >= count || peak_cand !== 5'(next_peak) || peak_m !== 5'(candidate[next_peak].peak - 8)) begin
          $error("peak of candidate %0d at m %0d, expected candidate %0d at m %0d",
                 peak_cand, $signed(peak_m), next_peak, candidate[next_peak].peak - 8);
          errors++;
        end else begin
          peak_known[next_peak] = 1'b1;
        end
        next_peak++;
      end
      if (res_tvalid && res_tready) begin
        bit [63:0] expected_beat;
        bit        expected_last;
        if (count == 0) begin
          expected_beat = 64'h8000_0000;
          expected_last = 1'b1;
        end else begin
          expected_beat = candidate[beats_seen < count ? beats_seen : 0].beat;
          expected_last = beats_seen == count - 1;
        end
        if (beats_seen >= (count == 0 ? 1 : count)) begin
          $error("extra beat %h", res_tdata);
          errors++;
        end else if (res_tdata !== expected_beat || res_tlast !== expected_last) begin
          $error("beat %0d: %h last %b, expected %h last %b", beats_seen, res_tdata, res_tlast, expected_beat, expected_last);
          errors++;
        end
        beats_seen++;
        beat_total++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Occasions
  // ------------------------------------------------------------------

  task automatic run_occasion(input int size, input int cut_at);
    int gap;
    int last_arrival;
    make_occasion(size);
    for (int job = 0; job < 576; job++) begin
      issued[job] = 1'b0;
    end
    first_open   = 0;
    round_active = 1'b0;
    round_jobs.delete();
    next_peak    = 0;
    beats_seen   = 0;
    ended        = 1'b0;
    ready_mode   = cut_at != 0 ? 2 : $urandom_range(0, 3);
    last_arrival = now;
    for (int c = 0; c < size; c++) begin
      gap = $urandom_range(0, 4) == 0 ? $urandom_range(200, 3000) : $urandom_range(0, 40);
      last_arrival += gap;
      arrival[c]   = last_arrival;
    end
    closing_time = last_arrival + ($urandom_range(0, 2) == 0 ? $urandom_range(1000, 12000) : $urandom_range(0, 30));
    last_split   = 0;

    forever begin
      @(negedge clk);
      now++;
      if (ended) begin
        break;
      end
      if (cut_at != 0 && now >= cut_at && res_tvalid) begin
        return;
      end
      accepted_count = '0;
      for (int c = 0; c < size; c++) begin
        if (arrival[c] <= now) begin
          accepted_count++;
        end
      end
      if (now >= closing_time) begin
        closing_seen   = 1'b1;
        closing_raised = 1'b1;
      end
      schedule();
      drive_result();
      drive_ready();
      if (now > closing_time + 200000) begin
        $fatal(1, "fit_tb FAIL: occasion of %0d candidates did not end", size);
      end
    end

    // The scheduler clears in the cycle after occasion_end. A later clear
    // is tried too, which the fit must tolerate.
    jr_valid = 1'b0;
    repeat ($urandom_range(0, 2)) begin
      @(negedge clk);
      now++;
    end
    accepted_count = '0;
    closing_seen   = 1'b0;
    closing_raised = 1'b0;
    jr_valid       = 1'b0;
    res_tready     = 1'b1;
    if (beats_seen != (size == 0 ? 1 : size)) begin
      $error("%0d beats for %0d candidates", beats_seen, size);
      errors++;
    end
    if (size == 0) begin
      empty_count++;
    end
    if (size > 0 && closing_time > last_split + 60) begin
      held_count++;
    end
    repeat ($urandom_range(1, 40)) begin
      @(negedge clk);
      now++;
    end
  endtask

  task automatic reset_all(input int cycles);
    @(negedge clk);
    rst      = 1'b1;
    checking = 1'b0;
    jr_valid = 1'b0;
    emit_job.delete();
    emit_time.delete();
    @(negedge clk);
    in_reset = 1'b1;
    @(negedge clk);
    in_reset_late = 1'b1;
    repeat (cycles) @(negedge clk);
    rst      = 1'b0;
    accepted_count = '0;
    closing_seen   = 1'b0;
    closing_raised = 1'b0;
    @(negedge clk);
    in_reset      = 1'b0;
    in_reset_late = 1'b0;
    checking      = 1'b1;
    now += cycles + 3;
  endtask

  function automatic int draw_size();
    int kind;
    kind = $urandom_range(0, 19);
    if (kind < 2) begin
      return 0;
    end
    if (kind < 10) begin
      return $urandom_range(1, 4);
    end
    if (kind < 18) begin
      return $urandom_range(5, 12);
    end
    return $urandom_range(13, 31);
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset_all(4);
    run_occasion(0, 0);
    run_occasion(32, 0);
    for (int count_index = 0; count_index < OCCASIONS; count_index++) begin
      run_occasion(draw_size(), 0);
    end

    // reset in mid-occasion, then carry on
    run_occasion(8, now + $urandom_range(100, 1500));
    if (ended) begin
      $error("the occasion ended before its reset");
      errors++;
    end
    reset_all(4);
    run_occasion(0, 0);
    run_occasion(draw_size(), 0);

    if (held_count == 0 || empty_count == 0 || fine_count[0] == 0 || fine_count[2] == 0 ||
        edge_count == 0 || negative_count == 0 || stall_cycles == 0) begin
      $error("weak run: held %0d, empty %0d, fine %0d/%0d/%0d, edge %0d, negative %0d, stalls %0d",
             held_count, empty_count, fine_count[0], fine_count[1], fine_count[2],
             edge_count, negative_count, stall_cycles);
      errors++;
    end
    $display("fit_tb LANES=%0d seed=%0d: %0d beats, %0d held for closing, %0d empty, fine -1/0/+1 %0d/%0d/%0d, %0d edge peaks, %0d stalled cycles",
             LANES, seed, beat_total, held_count, empty_count, fine_count[0], fine_count[1], fine_count[2],
             edge_count, stall_cycles);
    if (errors != 0) begin
      $fatal(1, "fit_tb FAIL: %0d errors", errors);
    end
    $display("fit_tb PASS");
    $finish;
  end

endmodule
