// ----------------------------------------------------------------------
// model_tb.sv   Self-check of the reference model
// ----------------------------------------------------------------------

module model_tb;

  import prach_model_pkg::*;

  // +wrong=NAME feeds one group of checks a wrong input, to show that the
  // group can fail: step, fold, cordic, fine, window, ingest, candidate,
  // delay, suggest, slope, full, or cross for the printed cross-check.
  string wrong;
  int    failures;
  int    checks;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic int turn_distance(int a, int b, int turn);
    int difference;
    difference = modulo(a - b, turn);
    return (difference > turn / 2) ? turn - difference : difference;
  endfunction

  function automatic logic [11:0] candidate(int bin, int root, int priority_flag, int last, int empty);
    return {1'(empty), 1'(last), 1'(priority_flag), 1'(root), 8'(bin)};
  endfunction

  // ------------------------------------------------------------------
  // Frequency index and phase step
  // ------------------------------------------------------------------

  function automatic void check_steps();
    int expected;
    int bad;

    check(phase_step(0) == 0, "step of j = 0");
    check(phase_step(1) == 15087, "step of j = 1");
    check(phase_step(278) == 24'h40_0000, "step of a quarter turn");
    check(phase_step(556) == 24'h80_0000, "step of a half turn");
    check(phase_step(1111) == 16762129 + ((wrong == "step") ? 1 : 0), "step of j = 1111");

    bad = 0;
    for (int j = 0; j < FREQUENCIES; j++) begin
      expected = round_real(j * 16777216.0 / 1112.0);
      if (int'(phase_step(j)) != expected) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("step formula against real rounding, %0d differ", bad));

    check(frequency_index(0, -8) == 1104, "frequency index wraps below zero");
    check(frequency_index(138, 8) == 0, "frequency index wraps at 1112");
    check(frequency_index(144, 3) == 43, "bin of 139 and more is taken modulo 139");
  endfunction

  // ------------------------------------------------------------------
  // Octant fold
  // ------------------------------------------------------------------

  // Rows of the fold table: {re from S, re negated, im from S, im negated}
  function automatic void check_fold();
    logic [3:0]  row[8];
    logic [31:0] table_word[TABLE_ENTRIES];
    logic [23:0] phi;
    int          index;
    int          address;
    int          c;
    int          s;
    int          w_re;
    int          w_im;
    int          want_re;
    int          want_im;
    real         angle;
    real         miss_re;
    real         miss_im;
    int          worst;
    int          error;

    row = '{4'b0010, 4'b1000, 4'b1100, 4'b0110, 4'b0111, 4'b1101, 4'b1001, 4'b0011};
    if (wrong == "fold") begin
      row[5] = 4'b0101;
    end

    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_word[i] = {16'(2000 + i), 16'(1000 + i)};
    end

    for (int octant = 0; octant < 8; octant++) begin
      index = 37 + 11 * octant;
      phi = {3'(octant), 8'(index), 13'h0a5};
      address = (octant % 2 == 1) ? 255 - index : index;
      c = 1000 + address;
      s = 2000 + address;
      want_re = row[octant][3] ? s : c;
      want_im = row[octant][1] ? s : c;
      want_re = row[octant][2] ? -want_re : want_re;
      want_im = row[octant][0] ? -want_im : want_im;
      twiddle(phi, table_word, w_re, w_im);
      check(w_re == want_re && w_im == want_im,
            $sformatf("fold of octant %0d gives (%0d, %0d), expected (%0d, %0d)",
                      octant, w_re, w_im, want_re, want_im));
    end

    // every phase against the ideal unit vector
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_word[i] = twiddle_word(i);
    end
    worst = 0;
    for (int step = 0; step < 65536; step++) begin
      phi = 24'(step * 256 + 97);
      twiddle(phi, table_word, w_re, w_im);
      angle = 2.0 * PI * phi / 16777216.0;
      miss_re = w_re - 32767.0 * $cos(angle);
      miss_im = w_im - 32767.0 * $sin(angle);
      error = round_real($sqrt(miss_re * miss_re + miss_im * miss_im));
      worst = (error > worst) ? error : worst;
    end
    check(worst <= 51, $sformatf("twiddle error against the unit vector is %0d", worst));
    check(twiddle_word(0) == {16'd50, 16'd32767}, "first ideal table entry");
  endfunction

  // ------------------------------------------------------------------
  // CORDIC
  // ------------------------------------------------------------------

  function automatic void check_cordic();
    longint vector_re[6];
    longint vector_im[6];
    int     expected[6];
    int     got;
    int     ideal;
    int     bad;
    int     seed;
    longint x_re;
    longint x_im;
    real    magnitude;
    real    angle;

    vector_re = '{1 << 20, 0, -(1 << 20), 0, 1 << 20, -1000};
    vector_im = '{0, 1 << 20, 0, -(1 << 20), 1 << 20, -1000};
    expected  = '{0, 1024, -2048, -1024, 512, -1536};
    if (wrong == "cordic") begin
      expected[4] = 514;
    end
    for (int i = 0; i < 6; i++) begin
      got = int'($signed(cordic_slope(vector_re[i], vector_im[i])));
      check(got == expected[i], $sformatf("slope of (%0d, %0d) is %0d, expected %0d",
                                          vector_re[i], vector_im[i], got, expected[i]));
    end

    // a zero vector turns every step the same way
    check(cordic_slope(0, 0) == 12'd1136, "slope of the zero vector");

    bad = 0;
    seed = 12345;
    for (int i = 0; i < 2000; i++) begin
      seed = seed * 1103515245 + 12345;
      magnitude = 16384.0 + (seed & 32'h0fff_ffff);
      seed = seed * 1103515245 + 12345;
      angle = 2.0 * PI * ((seed >>> 8) & 32'hffff) / 65536.0;
      x_re = longint'(round_real(magnitude * $cos(angle)));
      x_im = longint'(round_real(magnitude * $sin(angle)));
      got = int'(cordic_slope(x_re, x_im));
      ideal = modulo(round_real(4096.0 * $atan2(real'(x_im), real'(x_re)) / (2.0 * PI)), 4096);
      if (turn_distance(got, ideal, 4096) > 1) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("%0d random vectors off by more than one step", bad));
  endfunction

  // ------------------------------------------------------------------
  // Parabolic correction
  // ------------------------------------------------------------------

  function automatic void check_fine();
    int boundary;
    boundary = (wrong == "fine") ? 3 : 4;
    check(fine_correction(0, 6, boundary) == 1, "correction at 2 * (P_r - P_l) = D");
    check(fine_correction(4, 6, 0) == -1, "correction at 2 * (P_l - P_r) = D");
    check(fine_correction(0, 10, 5) == 0, "no correction below D / 2");
    check(fine_correction(7, 7, 7) == 0, "no correction on a flat top");
    check(fine_correction(100, 300, 299) == 1 && fine_correction(299, 300, 100) == -1, "correction towards the larger side");
  endfunction

  // ------------------------------------------------------------------
  // Window and overflow
  // ------------------------------------------------------------------

  function automatic void check_window();
    int shift;
    shift = (wrong == "window") ? 2 : 3;
    check(window_value(longint'(2047) <<< 3, shift) == 2047 && !window_overflow(longint'(2047) <<< 3, shift),
          "largest positive value fits");
    check(window_value(longint'(2048) <<< 3, 3) == -2048 && window_overflow(longint'(2048) <<< 3, 3),
          "one above wraps and overflows");
    check(window_value(-(longint'(2048) <<< 3), 3) == -2048 && !window_overflow(-(longint'(2048) <<< 3), 3),
          "most negative value fits");
    check(window_overflow(-(longint'(2048) <<< 3) - 1, 3), "one below overflows");
    check(window_value(-1, 5) == -1 && !window_overflow(-1, 31), "shift rounds towards minus infinity");
    check(window_value(longint'(1) <<< 35, 31) == 16, "widest dump at the largest shift");
  endfunction

  // ------------------------------------------------------------------
  // Ingest
  // ------------------------------------------------------------------

  function automatic void check_ingest();
    occasion model;
    int      re;
    int      im;
    bit      zero;
    bit      match;

    // products at full scale stay inside 12 bits
    product(5, 17, {16'h8000, 16'h8000}, re, im);
    check(re >= -1449 && re <= 1448 && im >= -1449 && im <= 1448, "full-scale product in range");
    product(0, 0, {16'h0000, 16'h7fff}, re, im);
    check(re == 1023 && im == 0, "product with reference 1");
    product(0, 0, {16'hffff, 16'hffff}, re, im);
    check(re == -1 && im == -1, "shift rounds a small product towards minus infinity");
    check(zc_cos(0) == 32767 && zc_sin(0) == 0, "reference at n = 0");
    check(zc_index(1, 138) == 0 && zc_index(25, 3) == 11, "reference index");

    model = new();
    model.root[0] = 25;
    model.root[1] = 34;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int k = 0; k < SUBCARRIERS + ((stream == 4) ? 3 : 0); k++) begin
        if (!(stream == 9 && k >= 120) && stream != 11) begin
          model.add_sample(stream, {16'(k * 211 - stream * 4000), 16'(stream * 1999 - k * 97)});
        end
      end
    end
    if (wrong == "ingest") begin
      model.sample[11].push_back(32'h1234_5678);
    end
    model.compute();
    check(model.short_error && model.long_error, "short and long streams flagged");

    zero = 1;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      zero &= (model.bank[11][k] == 64'h0) && (k < 120 || model.bank[9][k] == 64'h0);
    end
    check(zero, "missing words read zero");

    match = 1;
    for (int k = 0; k < SUBCARRIERS; k++) begin
      match &= model.bank[4][k] == bank_word(25, 34, k, model.sample[4][k]);
    end
    check(match, "excess beats leave the first 139 words");

    model = new();
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        model.add_sample(stream, 32'h0001_0001);
      end
    end
    model.compute();
    check(!model.short_error && !model.long_error, "full occasion has no ingest error");
  endfunction

  // ------------------------------------------------------------------
  // Candidate port
  // ------------------------------------------------------------------

  function automatic void check_candidates();
    occasion model;
    int      expected_dropped;

    // empty occasion
    model = new();
    model.add_candidate(candidate(0, 0, 0, 1, 1));
    model.compute();
    check(model.result_data.size() == 1 && model.result_data[0] == 64'h8000_0000 && model.result_last[0],
          "empty occasion gives one empty beat");

    // dropped empty beat, then closing empty beat after candidates
    model = new();
    model.add_candidate(candidate(0, 0, 0, 0, 1));
    model.add_candidate(candidate(200, 1, 1, 0, 0));
    model.add_candidate(candidate(5, 0, 0, 0, 0));
    model.add_candidate(candidate(0, 0, 0, 1, 1));
    model.add_candidate(candidate(7, 0, 0, 1, 0));
    model.compute();
    check(model.dropped == 1 && model.consumed == 4 && model.stored.size() == 2, "empty beats");
    check(model.result_data.size() == 2 && !model.result_last[0] && model.result_last[1],
          "closing empty beat has no result of its own");
    check(model.result_data[0][39:24] == 16'hc8_60 && model.result_data[1][39:24] == 16'h05_01,
          "bin, priority, root and index fields");

    // more than 32 candidates
    model = new();
    for (int i = 0; i < 35; i++) begin
      model.add_candidate(candidate(i, 0, 0, 0, 0));
    end
    model.add_candidate(candidate(1, 0, 0, 1, 0));
    model.add_candidate(candidate(2, 0, 0, 1, 0));
    expected_dropped = (wrong == "candidate") ? 3 : 4;
    model.compute();
    check(model.stored.size() == CANDIDATES && model.dropped == expected_dropped && model.consumed == 36,
          $sformatf("33rd candidate on: %0d stored, %0d dropped, %0d consumed",
                    model.stored.size(), model.dropped, model.consumed));
    check(model.closed && model.result_last[CANDIDATES - 1], "32nd candidate closes");

    model = new();
    model.add_candidate(candidate(3, 0, 0, 0, 0));
    model.compute();
    check(!model.closed && model.result_data.size() == 1 && !model.result_last[0], "open occasion holds tlast");

    check(saturate_dropped(250, 9) == 255 && saturate_dropped(3, 4) == 7, "DROPPED saturates");
  endfunction

  // ------------------------------------------------------------------
  // Synthetic delays
  // ------------------------------------------------------------------

  function automatic void check_delays();
    occasion           model;
    preamble_generator source;
    int                delay[$];
    int                bin;
    int                residual;
    int                seed;
    int                shift;
    int                worst_slope;
    int                error;

    delay = '{0, 1, 2, 7, 8, 9, 15, 16, 17, 100, 555, 1111, 1112, 1500, 2208, 2215, 2216, 2220, 2223};
    seed = 99;
    for (int i = 0; i < 20; i++) begin
      seed = seed * 1103515245 + 12345;
      delay.push_back(((seed >>> 8) & 32'h7fff_ffff) % ADVANCES);
    end

    worst_slope = 0;
    foreach (delay[i]) begin
      model = new();
      model.root[0] = 1 + (i * 37) % 138;
      model.root[1] = 1 + (model.root[0] * 7) % 138;
      source = new(32'(1000 + i), 60);
      source.add_path(model.root[0], delay[i], 9000);
      source.add_path(model.root[1], delay[i] + 700, 9000);
      source.fill(model);

      bin = coarse_bin(delay[i]);
      model.add_candidate(candidate(bin, 0, 0, 0, 0));
      if (bin < 117) begin
        model.add_candidate(candidate(bin + 139, 0, 0, 0, 0));
      end
      model.add_candidate(candidate(coarse_bin(delay[i] + 700), 1, 0, 1, 0));
      shift = model.suggest_window() - ((wrong == "suggest") ? 1 : 0);
      model.window = shift;
      model.compute();

      check(!model.overflow, $sformatf("delay %0d overflows at the suggested window %0d", delay[i], shift));
      if (shift > 0) begin
        model.window = shift - 1;
        model.compute();
        check(model.overflow, $sformatf("window %0d below the suggestion does not overflow", shift - 1));
        model.window = shift;
        model.compute();
      end

      foreach (model.stored[c]) begin
        if (model.stored[c][8]) begin
          error = turn_distance(model.advance[c], delay[i] + 700, ADVANCES);
        end else begin
          error = turn_distance(model.advance[c], delay[i] + ((wrong == "delay") ? 3 : 0), ADVANCES);
        end
        check(error <= 1, $sformatf("delay %0d candidate %0d: advance %0d, peak %0d, fine %0d",
                                    delay[i], c, model.advance[c], model.peak[c], model.fine[c]));

        // slope against the residual delay, 128 steps a sixteenth
        residual = 16 * (int'(model.stored[c][7:0]) % SUBCARRIERS) + 2 * model.peak[c];
        residual = residual - (model.stored[c][8] ? delay[i] + 700 : delay[i]);
        residual = (wrong == "slope") ? -residual : residual;
        residual = modulo(residual + ADVANCES / 2, ADVANCES) - ADVANCES / 2;
        error = turn_distance(model.slope[c], 128 * residual, 4096);
        worst_slope = (error > worst_slope) ? error : worst_slope;
      end
    end
    // The two roots leak into each other's half sums by about 55/128 at
    // worst, while a wrong sign or scale of the slope misses by 128 or more.
    check(worst_slope <= 64, $sformatf("slope misses the residual delay by %0d/128 of a sixteenth", worst_slope));
    $display("model_tb: %0d delays, worst slope error %0d/128 of a sixteenth", delay.size(), worst_slope);
  endfunction

  // ------------------------------------------------------------------
  // Full occasion
  // ------------------------------------------------------------------

  function automatic void check_full_occasion();
    occasion           model;
    preamble_generator source;
    int                path_delay[4];
    int                bad;

    path_delay = '{130, 777, 1403, 2100};
    model = new();
    model.root[0] = 64;
    model.root[1] = 75;
    source = new(32'd4242, 30);
    foreach (path_delay[p]) begin
      source.add_path(model.root[p % 2], path_delay[p] + ((wrong == "full" && p == 2) ? 33 : 0), 7000);
    end
    source.fill(model);
    for (int i = 0; i < CANDIDATES; i++) begin
      model.add_candidate(candidate(coarse_bin(path_delay[i % 4]), i % 2, (i % 3 == 0) ? 1 : 0,
                                    (i == CANDIDATES - 1) ? 1 : 0, 0));
    end
    model.window = model.suggest_window();
    model.compute();

    bad = 0;
    foreach (model.stored[c]) begin
      if (turn_distance(model.advance[c], path_delay[c % 4], ADVANCES) > 1) begin
        bad++;
      end
    end
    check(model.result_data.size() == CANDIDATES && model.result_last[CANDIDATES - 1] && bad == 0,
          $sformatf("full occasion: %0d results, %0d advances off", model.result_data.size(), bad));
  endfunction

  // ------------------------------------------------------------------
  // Printout for the independent cross-check
  // ------------------------------------------------------------------

  function automatic void print_occasion(string name, occasion model);
    longint unsigned hash;
    $display("model case %s window %0d short %0d long %0d overflow %0d closed %0d consumed %0d dropped %0d stored %0d",
             name, model.window, model.short_error, model.long_error, model.overflow, model.closed,
             model.consumed, model.dropped, model.stored.size());
    for (int stream = 0; stream < STREAMS; stream++) begin
      hash = 0;
      for (int k = 0; k < SUBCARRIERS; k++) begin
        hash = hash * 31 + model.bank[stream][k];
      end
      $display("model bank %0d %016x", stream, hash);
    end
    foreach (model.stored[c]) begin
      $write("model power %0d", c);
      for (int m = 0; m < ZOOM; m++) begin
        $write(" %0d", model.power[c][m]);
      end
      $write("\n");
      $display("model fit %0d peak %0d fine %0d cross %0d %0d slope %0d advance %0d",
               c, model.peak[c], model.fine[c], model.cross_re[c], model.cross_im[c],
               model.slope[c], model.advance[c]);
    end
    foreach (model.result_data[i]) begin
      $display("model beat %0d %016x last %0d", i, model.result_data[i], model.result_last[i]);
    end
  endfunction

  function automatic void print_cross_check();
    occasion           model;
    preamble_generator source;
    preamble_generator draw;
    longint            x_re;
    longint            x_im;

    for (int n = 0; n < SUBCARRIERS; n++) begin
      $display("model zc %0d %0d %0d", n, zc_cos(n), zc_sin(n));
    end
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      $display("model twiddle %0d %08x", i, twiddle_word(i));
    end

    // CORDIC over vectors of every size up to 29 bits
    draw = new(32'd5, 0);
    for (int i = 0; i < 200; i++) begin
      x_re = longint'(sign_extend(longint'(draw.next()), 32) >>> (3 + i % 29));
      x_im = longint'(sign_extend(longint'(draw.next()), 32) >>> (3 + i % 29));
      $display("model cordic %0d %0d %0d %0d", i, x_re, x_im, $signed(cordic_slope(x_re, x_im)));
    end

    // basic: three paths, two roots, an aliased bin and a dropped beat
    model = new();
    model.root[0] = 25;
    model.root[1] = 113;
    source = new((wrong == "cross") ? 32'd2 : 32'd1, 40);
    source.add_path(25, 300, 9000);
    source.add_path(113, 1700, 7000);
    source.add_path(25, 1000, 3000);
    source.fill(model);
    model.add_candidate(candidate(19, 0, 1, 0, 0));
    model.add_candidate(candidate(106, 1, 0, 0, 0));
    model.add_candidate(candidate(158, 0, 0, 0, 0));
    model.add_candidate(candidate(0, 0, 0, 0, 1));
    model.add_candidate(candidate(62, 0, 1, 0, 0));
    model.add_candidate(candidate(106, 0, 0, 0, 0));
    model.add_candidate(candidate(20, 1, 0, 1, 0));
    model.window = model.suggest_window();
    model.compute();
    print_occasion("basic", model);

    // edges: uneven streams, a table with odd entries, too small a window,
    // more than 32 candidates
    model = new();
    model.root[0] = 1;
    model.root[1] = 138;
    source = new(32'd7, 200);
    source.add_path(1, 2220, 12000);
    source.add_path(138, 5, 12000);
    source.fill(model);
    draw = new(32'd77, 0);
    repeat (39) begin
      void'(model.sample[3].pop_back());
    end
    model.sample[12].delete();
    repeat (6) begin
      model.add_sample(7, draw.next());
    end
    for (int i = 0; i < TABLE_ENTRIES; i += 37) begin
      model.table_word[i] = draw.next();
    end
    model.table_word[5] = 32'h8000_8000;
    model.add_candidate(candidate(0, 0, 0, 0, 1));
    for (int i = 0; i < 34; i++) begin
      model.add_candidate(12'(draw.next() % 1024));
    end
    model.add_candidate(candidate(4, 1, 0, 1, 0));
    model.add_candidate(candidate(5, 1, 0, 1, 0));
    model.window = model.suggest_window() - 2;
    model.compute();
    print_occasion("edges", model);

    // empty
    model = new();
    model.add_candidate(candidate(0, 0, 0, 0, 1));
    model.add_candidate(candidate(0, 0, 0, 1, 1));
    model.compute();
    print_occasion("empty", model);

    // silent: candidates with no samples, every power ties at zero
    model = new();
    model.add_candidate(candidate(30, 0, 0, 0, 0));
    model.add_candidate(candidate(250, 1, 1, 1, 0));
    model.compute();
    print_occasion("silent", model);
  endfunction

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("wrong=%s", wrong)) begin
      wrong = "";
    end
    failures = 0;
    checks = 0;

    check_steps();
    check_fold();
    check_cordic();
    check_fine();
    check_window();
    check_ingest();
    check_candidates();
    check_delays();
    check_full_occasion();
    print_cross_check();

    if (failures != 0) begin
      $fatal(1, "model_tb: %0d of %0d checks failed", failures, checks);
    end
    $display("PASS model_tb: %0d checks", checks);
    $finish;
  end

endmodule
