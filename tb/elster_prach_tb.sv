// ----------------------------------------------------------------------
// elster_prach_tb.sv   Self-checking top-level testbench
// ----------------------------------------------------------------------

module elster_prach_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import prach_model_pkg::*;

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONTROL    = 12'h001;
  localparam logic [11:0] REG_ROOT       = 12'h002;
  localparam logic [11:0] REG_WINDOW     = 12'h003;
  localparam logic [11:0] REG_SNAP_SEL   = 12'h004;
  localparam logic [11:0] REG_TABLE_SEL  = 12'h005;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_DROPPED    = 12'h009;
  localparam logic [11:0] REG_SNAP_RE_LO = 12'h00A;
  localparam logic [11:0] REG_SNAP_RE_HI = 12'h00B;
  localparam logic [11:0] REG_SNAP_IM_LO = 12'h00C;
  localparam logic [11:0] REG_SNAP_IM_HI = 12'h00D;
  localparam logic [11:0] REG_TABLE      = 12'h100;

  localparam logic [2:0] KIND_READ  = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_OK    = 3'd4;
  localparam logic [2:0] KIND_BUSY  = 3'd5;
  localparam logic [2:0] KIND_ERROR = 3'd6;

  // request states of the ring master
  localparam int ANSWERED  = 3;
  localparam int VOIDED    = 4;
  localparam int DISCARDED = 5;

  // result sink modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DELAY  = 2;

  // minimum reset lengths in ring_clk cycles
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 8;
  localparam real RING_PERIOD = 10.0;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  real         clk_period = 1.0;
  real         ring_phase = 0.0;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1;
  string       test_name = "basic";

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.0;
    end
    random_state = seed * 32'h9E37_79B9 + 32'h1;
    ring_phase = 0.1 + real'((seed * 37) % 98) / 10.0;
  end

  // clocks start once the plusargs are read
  initial begin
    #(0.001);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(0.001);
    #(ring_phase);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ------------------------------------------------------------------
  // Design and bench components
  // ------------------------------------------------------------------

  logic [31:0] samp_tdata;
  logic [3:0]  samp_tdest;
  logic        samp_tvalid;
  logic        samp_tlast;
  logic        samp_tready;
  logic        cand_valid;
  logic        cand_ready;
  logic [11:0] cand_data;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tready;
  logic        ring_in_valid;
  logic [50:0] ring_in_data;
  logic        ring_out_valid;
  logic [50:0] ring_out_data;
  logic [16:0] scan_out;
  logic [36:0] sample_beat;
  logic        core_active = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_window;
  int          ring_edges_after_core = 0;

  assign samp_tdata = sample_beat[31:0];
  assign samp_tdest = sample_beat[35:32];
  assign samp_tlast = sample_beat[36];

  elster_prach dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .samp_tdata     (samp_tdata),
    .samp_tdest     (samp_tdest),
    .samp_tvalid    (samp_tvalid),
    .samp_tlast     (samp_tlast),
    .samp_tready    (samp_tready),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  tb_ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .core_window (core_window),
    .scan_mode   (scan_mode)
  );

  tb_stream_source #(
    .WIDTH (37)
  ) u_samples (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (samp_tvalid),
    .data  (sample_beat),
    .ready (samp_tready)
  );

  tb_stream_source #(
    .WIDTH (12)
  ) u_candidates (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (cand_valid),
    .data  (cand_data),
    .ready (cand_ready)
  );

  tb_result_sink u_results (
    .clk    (clk),
    .active (core_active && rst_n),
    .valid  (res_tvalid),
    .data   (res_tdata),
    .last   (res_tlast),
    .ready  (res_tready)
  );

  // ------------------------------------------------------------------
  // Errors, random numbers and the end of a run
  // ------------------------------------------------------------------

  int          errors = 0;

  function automatic int total_errors();
    return errors + u_ring.errors + u_results.errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %0t: %s", $time, message);
  endtask

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Draws that feed one expression are taken in separate statements,
  // because the order in which a simulator evaluates arguments and operands
  // is free. Roots are drawn second root first, which keeps the occasions
  // of the runs as they were.
  function automatic logic [43:0] random_payload();
    logic [11:0] address;
    address = 12'(random_next());
    return {address, random_next()};
  endfunction

  // ring word of random kind and hop
  function automatic logic [50:0] random_word(int kind_low, int kind_high, int hop_low, int hop_high);
    logic [2:0] kind;
    logic [3:0] hop;
    kind = 3'(random_range(kind_low, kind_high));
    hop = 4'(random_range(hop_low, hop_high));
    return {kind, hop, random_payload()};
  endfunction

  task automatic finish_bench();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $fatal(1, "bench failed");
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset tracking
  // ------------------------------------------------------------------

  longint clk_edges = 0;
  int     rise_edges = 0;
  int     fall_edges = 0;
  bit     reset_seen = 1'b0;
  bit     core_live = 1'b0;
  bit     core_quiet = 1'b0;
  logic   rst_n_last = 1'b0;

  // The eighth edge after rst_n rises is the first that may carry a
  // transfer. scan_mode bypasses the two synchronizer flops, which makes
  // it the sixth.
  int     first_transfer_edge;

  assign first_transfer_edge = scan_mode ? 6 : 8;

  always @(negedge clk) begin
    core_active = rst_n && rise_edges >= first_transfer_edge - 1;
  end

  // The ring side learns of a core reset through a synchronizer, so its
  // answers may reflect the reset for a few ring_clk cycles after release.
  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_edges_after_core = 0;
    end else if (ring_edges_after_core < 1000) begin
      ring_edges_after_core++;
    end
  end

  assign core_window = !rst_n || ring_edges_after_core < 6;

  // ------------------------------------------------------------------
  // Port rules and scoreboard
  // ------------------------------------------------------------------

  localparam int SAMP_IDLE   = 0;
  localparam int SAMP_INGEST = 1;
  localparam int SAMP_CLOSED = 2;

  int          samp_state = SAMP_IDLE;
  bit          enable_allowed = 1'b0;
  bit          cand_closed = 1'b0;
  bit          cand_full = 1'b0;
  bit          cand_dropping = 1'b0;
  int          cand_stored = 0;
  int          occasions_ended = 0;
  longint      end_edges[$];
  int          results_checked = 0;
  logic [63:0] expected_data[$];
  bit          expected_last[$];

  // Other beats that the next result may carry instead of the expected one.
  // allowed_match gives the index taken, or -1 for the expected beat.
  logic [63:0] allowed_data[$];
  int          allowed_match = -1;

  function automatic string describe(logic [63:0] beat, logic last);
    return {$sformatf("advance %0d slope %0d index %0d root %0d priority %0d empty %0d ",
                      beat[11:0], $signed(beat[23:12]), beat[28:24], beat[29], beat[30], beat[31]),
            $sformatf("bin %0d peak %0d fine %0d reserved %0d power %h last %0d",
                      beat[39:32], $signed(beat[44:40]), $signed(beat[46:45]), beat[47], beat[63:48], last)};
  endfunction

  // Beats after the 32nd stored one are dropped up to the next last. The
  // drop run outlives its occasion, and a last that ends it after the
  // occasion has ended closes nothing.
  task automatic take_candidate(input logic last, input logic empty);
    if (cand_dropping) begin
      if (last) begin
        cand_dropping = 1'b0;
        cand_closed = cand_full;
      end
    end else begin
      if (!empty) begin
        cand_stored++;
        cand_full = cand_stored == CANDIDATES && !last;
        cand_dropping = cand_full;
      end
      if (last) begin
        cand_closed = 1'b1;
      end
    end
  endtask

  task automatic take_result();
    logic [63:0] beat;
    logic        last;
    if (expected_data.size() == 0) begin
      fail($sformatf("unexpected result beat: %s", describe(res_tdata, res_tlast)));
    end else begin
      beat = expected_data.pop_front();
      last = expected_last.pop_front();
      allowed_match = -1;
      foreach (allowed_data[index]) begin
        if (res_tdata !== beat && res_tdata === allowed_data[index]) begin
          beat = allowed_data[index];
          allowed_match = index;
        end
      end
      allowed_data.delete();
      if (res_tdata !== beat || res_tlast !== last) begin
        fail($sformatf("result beat %0d\n    got      %s\n    expected %s", results_checked,
                       describe(res_tdata, res_tlast), describe(beat, last)));
      end
    end
    results_checked++;

    if (res_tlast) begin
      if (!cand_closed && !cand_full) begin
        fail("res_tlast accepted before the closing candidate beat");
      end
      if (samp_state != SAMP_CLOSED) begin
        fail("res_tlast accepted before the occasion's samples were taken");
      end
      samp_state = SAMP_IDLE;
      cand_closed = 1'b0;
      cand_full = 1'b0;
      cand_stored = 0;
      occasions_ended++;
      end_edges.push_back(clk_edges);
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
    if (!rst_n) begin
      if (rst_n_last) begin
        fall_edges = 0;
      end
      fall_edges++;
      rise_edges = 0;
      reset_seen = 1'b1;
    end else if (rise_edges < 1000000) begin
      rise_edges++;
    end
    rst_n_last = rst_n;
    core_quiet = reset_seen && ((!rst_n && fall_edges >= 6) || (rst_n && rise_edges < first_transfer_edge));
    core_live = reset_seen && rst_n && rise_edges >= first_transfer_edge;

    // no port open while its logic is in reset
    if (core_quiet) begin
      if (samp_tready !== 1'b0 || cand_ready !== 1'b0 || res_tvalid !== 1'b0) begin
        fail($sformatf("port open in reset: samp_tready %b cand_ready %b res_tvalid %b",
                       samp_tready, cand_ready, res_tvalid));
      end
    end
    if (reset_seen && rst_n && rise_edges == first_transfer_edge && cand_ready !== 1'b1) begin
      fail($sformatf("cand_ready low on edge %0d after the reset", rise_edges));
    end

    if (!core_live) begin
      samp_state = SAMP_IDLE;
      cand_closed = 1'b0;
      cand_full = 1'b0;
      cand_dropping = 1'b0;
      cand_stored = 0;
      if (!rst_n) begin
        enable_allowed = 1'b0;
        expected_data.delete();
        expected_last.delete();
      end
    end else begin
      if ($isunknown({samp_tready, cand_ready, res_tvalid, res_tlast})) begin
        fail("control output unknown");
      end

      // sample port
      if (samp_tready && samp_state == SAMP_CLOSED) begin
        fail("samp_tready high after the occasion's last sample");
      end
      if (samp_tready && samp_state == SAMP_IDLE && !enable_allowed) begin
        fail("samp_tready high while CONTROL.enable is clear");
      end
      if (!samp_tready && samp_state == SAMP_INGEST) begin
        fail("samp_tready fell during ingest");
      end
      if (samp_tvalid && samp_tready) begin
        if (samp_state == SAMP_IDLE) begin
          samp_state = SAMP_INGEST;
        end
        if (samp_tlast) begin
          samp_state = SAMP_CLOSED;
        end
      end

      // candidate port
      if (cand_ready && cand_closed) begin
        fail("cand_ready high after the closing candidate beat");
      end
      if (cand_valid && cand_ready) begin
        take_candidate(cand_data[10], cand_data[11]);
      end

      // result port
      if (res_tvalid && res_tready) begin
        take_result();
      end
    end
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  longint edge_limit = 200000;

  always @(posedge clk) begin
    if (clk_edges > edge_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d clk cycles", test_name, edge_limit));
      finish_bench();
    end
    if (clk_edges % 1024 == 0 && total_errors() >= 20) begin
      $display("BENCH ERROR %0t: too many errors, stopping", $time);
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Reset and ring helpers
  // ------------------------------------------------------------------

  logic [31:0] table_value[256];
  int          lanes = 4;
  bit          expect_short = 1'b0;
  bit          expect_long = 1'b0;
  bit          expect_overflow = 1'b0;
  int          expect_dropped = 0;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // release away from both clock edges
  task automatic release_core();
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic release_ring();
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic forget_core_state();
    expect_short = 1'b0;
    expect_long = 1'b0;
    expect_overflow = 1'b0;
    expect_dropped = 0;
    u_results.set_mode(READY_ALWAYS, 100, 0);
  endtask

  task automatic core_reset(input int ring_cycles);
    rst_n = 1'b0;
    forget_core_state();
    #(RING_PERIOD * ring_cycles);
    release_core();
  endtask

  task automatic wait_core_ready();
    while (!core_live || core_window) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_ring_ready();
    while (!ring_rst_n || u_ring.edges_since_rise < 8) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_PERIOD * (RING_RESET_CYCLES + 2));
    release_ring();
    release_core();
    wait_core_ready();
    wait_ring_ready();
  endtask

  task automatic load_table();
    for (int entry = 0; entry < 256; entry++) begin
      table_value[entry] = twiddle_word(entry);
      u_ring.write(REG_TABLE + 12'(entry), table_value[entry]);
    end
  endtask

  task automatic set_enable(input bit on);
    if (on) begin
      enable_allowed = 1'b1;
    end
    u_ring.write(REG_CONTROL, {31'd0, on});
    if (!on) begin
      enable_allowed = 1'b0;
    end
  endtask

  task automatic configure(input occasion occ);
    u_ring.write(REG_ROOT, {16'd0, 8'(occ.root[1]), 8'(occ.root[0])});
    u_ring.write(REG_WINDOW, 32'(occ.window));
    set_enable(1'b1);
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    u_ring.read(REG_ID, id);
    if (id[31:8] !== 24'h4550_01) begin
      fail($sformatf("ID reads %h", id));
    end
    lanes = int'(id[7:0]);
    if (lanes < 3 || lanes > 6) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      lanes = 4;
    end
  endtask

  task automatic check_status(input string where);
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] expected;
    expected = {25'd0, expect_overflow, expect_long, expect_short, 4'd0};
    u_ring.read(REG_STATUS, status);
    if (status !== expected) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", where, status, expected));
    end
    u_ring.read(REG_DROPPED, dropped);
    if (dropped !== 32'(expect_dropped)) begin
      fail($sformatf("%s: DROPPED reads %0d, expected %0d", where, dropped, expect_dropped));
    end
    if (status[6:4] != 3'd0) begin
      u_ring.write(REG_STATUS, 32'h0000_0070);
      expect_short = 1'b0;
      expect_long = 1'b0;
      expect_overflow = 1'b0;
    end
    if (dropped != 32'd0) begin
      u_ring.write(REG_DROPPED, 32'd0);
      expect_dropped = 0;
    end
  endtask

  task automatic expect_phase(input int phase, input string where);
    logic [31:0] status;
    u_ring.read(REG_STATUS, status);
    if (status[1:0] !== 2'(phase)) begin
      fail($sformatf("%s: STATUS.phase reads %0d, expected %0d", where, status[1:0], phase));
    end
  endtask

  // ------------------------------------------------------------------
  // Occasions
  // ------------------------------------------------------------------

  function automatic logic [11:0] candidate_beat(int bin, int root, bit priority_flag, bit last, bit empty);
    return {empty, last, priority_flag, 1'(root), 8'(bin)};
  endfunction

  // Paths give the true candidates, the rest fall on random bins. Set
  // window below zero to take the model's suggestion.
  function automatic occasion make_occasion(int root0, int root1, int paths, int candidates, int window);
    preamble_generator generator;
    int unsigned       generator_seed;
    occasion           occ;
    int                delay[$];
    int                path_root[$];
    int                bin;
    int                root;

    occ = new();
    occ.root[0] = root0;
    occ.root[1] = root1;

    // The seed is drawn before the call, because Verilator passes 0 to a
    // constructor for an argument that is a function call.
    generator_seed = random_next();
    generator = new(generator_seed, 20);
    for (int path = 0; path < paths; path++) begin
      root = path % 2;
      delay.push_back(random_range(0, ADVANCES - 1));
      path_root.push_back(root);
      generator.add_path((root != 0) ? root1 : root0, delay[path], random_range(2500, 6000));
    end
    generator.fill(occ);

    for (int index = 0; index < candidates; index++) begin
      if (index < paths) begin
        bin = coarse_bin(delay[index]);
        root = path_root[index];
      end else begin
        bin = (random_range(0, 9) == 0) ? random_range(139, 255) : random_range(0, 138);
        root = random_range(0, 1);
      end
      occ.add_candidate(candidate_beat(bin, root, random_range(0, 1) == 1, index == candidates - 1, 1'b0));
    end
    if (candidates == 0) begin
      occ.add_candidate(candidate_beat(0, 0, 1'b0, 1'b1, 1'b1));
    end

    if (window < 0) begin
      occ.window = occ.suggest_window();
    end else begin
      occ.window = window;
    end
    occ.compute();
    return occ;
  endfunction

  function automatic int random_root();
    return random_range(1, 138);
  endfunction

  // order 0 walks subcarriers, order 1 picks a random stream each beat
  task automatic queue_samples(input occasion occ, input int order, input int gap_percent);
    logic [36:0] beats[$];
    int          next_k[STREAMS];
    int          left;
    int          stream;
    int          most;

    left = 0;
    most = 0;
    for (int s = 0; s < STREAMS; s++) begin
      next_k[s] = 0;
      left += occ.sample[s].size();
      if (occ.sample[s].size() > most) begin
        most = occ.sample[s].size();
      end
    end

    if (order == 0) begin
      for (int k = 0; k < most; k++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (k < occ.sample[s].size()) begin
            beats.push_back({1'b0, 4'(s), occ.sample[s][k]});
          end
        end
      end
    end else begin
      while (left > 0) begin
        stream = random_range(0, STREAMS - 1);
        while (next_k[stream] >= occ.sample[stream].size()) begin
          stream = (stream + 1) % STREAMS;
        end
        beats.push_back({1'b0, 4'(stream), occ.sample[stream][next_k[stream]]});
        next_k[stream]++;
        left--;
      end
    end

    if (beats.size() > 0) begin
      beats[beats.size() - 1][36] = 1'b1;
    end
    foreach (beats[index]) begin
      u_samples.push(beats[index], (random_range(0, 99) < gap_percent) ? random_range(1, 4) : 0);
    end
  endtask

  task automatic queue_candidates(input occasion occ, input int first_gap, input int low_gap, input int high_gap);
    foreach (occ.candidate_beat[index]) begin
      u_candidates.push(occ.candidate_beat[index], (index == 0) ? first_gap : random_range(low_gap, high_gap));
    end
  endtask

  task automatic expect_occasion(input occasion occ);
    foreach (occ.result_data[index]) begin
      expected_data.push_back(occ.result_data[index]);
      expected_last.push_back(occ.result_last[index]);
    end
    expect_short |= occ.short_error;
    expect_long |= occ.long_error;
    expect_overflow |= occ.overflow;
    expect_dropped = saturate_dropped(expect_dropped, occ.dropped);
  endtask

  task automatic wait_occasions(input int count, input string where);
    while (occasions_ended < count) begin
      @(posedge clk);
    end
    if (total_errors() > 0) begin
      $display("after %s: %0d errors", where, total_errors());
    end
  endtask

  task automatic run_occasion(input occasion occ, input int order, input int gap_percent, input string where);
    int target;
    target = occasions_ended + 1;
    expect_occasion(occ);
    queue_samples(occ, order, gap_percent);
    queue_candidates(occ, 0, 0, 40);
    wait_occasions(target, where);
  endtask

  // ------------------------------------------------------------------
  // Workload
  // ------------------------------------------------------------------

  // Round of each candidate's split-band job, when every candidate is
  // stored before the first round and results are taken at once. A round
  // that is not full waits for a due peak, and waits counts those delays up
  // to each split-band round. Returns the number of rounds.
  function automatic int plan_rounds(input int count, input int lane_count, ref int split_round[CANDIDATES],
                                     ref int waits[CANDIDATES]);
    int zoom_left[CANDIDATES];
    int zoom_end[CANDIDATES];
    bit split_done[CANDIDATES];
    int round;
    int delays;
    int ready;
    int taken;
    int known_before;
    bit due;

    for (int c = 0; c < count; c++) begin
      zoom_left[c] = ZOOM;
      zoom_end[c] = -1;
      split_done[c] = 1'b0;
    end

    round = 0;
    delays = 0;
    while (!split_done[count - 1]) begin
      ready = 0;
      due = 1'b0;
      for (int c = 0; c < count; c++) begin
        ready += zoom_left[c];
        if (zoom_left[c] == 0 && !split_done[c]) begin
          if (zoom_end[c] < round - 1) begin
            ready++;
          end else begin
            due = 1'b1;
          end
        end
      end

      // peaks of the round just ended are known only after a wait
      known_before = round - 1;
      if (due && ready < lane_count) begin
        known_before = round;
        delays++;
      end

      taken = 0;
      for (int c = 0; c < count && taken < lane_count; c++) begin
        if (zoom_left[c] > 0) begin
          while (zoom_left[c] > 0 && taken < lane_count) begin
            zoom_left[c]--;
            taken++;
          end
          if (zoom_left[c] == 0) begin
            zoom_end[c] = round;
          end
        end else if (!split_done[c] && zoom_end[c] < known_before) begin
          split_done[c] = 1'b1;
          split_round[c] = round;
          waits[c] = delays;
          taken++;
        end
      end
      round++;
    end
    return round;
  endfunction

  // Results leave a fixed time after their split-band round ends, so their
  // spacing is whole rounds plus any waits for a peak. A wait is a few
  // cycles, and an extra round would add ROUND_CYCLES.
  localparam int ROUND_CYCLES = STREAMS * SUBCARRIERS;
  localparam int PEAK_WAIT_LIMIT = 300;

  task automatic check_round_timing(input int count, input longint occasion_cycles);
    int     split_round[CANDIDATES];
    int     waits[CANDIDATES];
    int     rounds;
    int     formula;
    int     later_rounds;
    int     later_waits;
    longint shift;
    longint allowed;

    rounds = plan_rounds(count, lanes, split_round, waits);
    formula = (JOBS * count - 1 + lanes - 1) / lanes + 1;
    if (rounds != formula) begin
      fail($sformatf("bench schedule gives %0d rounds, the throughput rule %0d", rounds, formula));
    end
    if (u_results.beat_edge.size() != count) begin
      fail($sformatf("%0d result beats timed, expected %0d", u_results.beat_edge.size(), count));
      return;
    end
    for (int c = 1; c < count; c++) begin
      later_rounds = split_round[c] - split_round[0];
      later_waits = waits[c] - waits[0];
      shift = u_results.beat_edge[c] - u_results.beat_edge[0] - longint'(ROUND_CYCLES * later_rounds);
      allowed = longint'(PEAK_WAIT_LIMIT * later_waits);
      if (shift < 0 || shift > allowed) begin
        fail($sformatf("result %0d leaves %0d cycles off its round %0d (waits %0d)", c, shift, split_round[c],
                       later_waits));
      end
    end
    if (occasion_cycles / longint'(ROUND_CYCLES) != longint'(rounds)) begin
      fail($sformatf("occasion of %0d cycles, not %0d whole rounds", occasion_cycles, rounds));
    end
    $display("schedule: %0d rounds, last split-band job in round %0d", rounds, split_round[count - 1]);
  endtask

  task automatic test_workload();
    occasion occ;
    longint  first;
    longint  last;
    int      root0;
    int      root1;

    root1 = random_root();
    root0 = random_root();
    occ = make_occasion(root0, root1, 8, CANDIDATES, -1);
    read_lanes();
    load_table();
    configure(occ);

    expect_occasion(occ);
    queue_samples(occ, 0, 0);
    u_samples.wait_idle();
    u_candidates.clear_log();
    u_results.beat_edge.delete();
    queue_candidates(occ, 0, 0, 0);
    wait_occasions(1, "workload");

    first = u_candidates.accepted_edge[0];
    last = u_results.beat_edge[u_results.beat_edge.size() - 1];
    $display("FIGURE occasion_cycles %0d", last - first);
    check_round_timing(CANDIDATES, last - first);
    check_status("workload");
  endtask

  // ------------------------------------------------------------------
  // Basic run: two occasions back to back
  // ------------------------------------------------------------------

  task automatic test_basic();
    occasion           first;
    occasion           second;
    occasion           third;
    preamble_generator generator;
    int unsigned       generator_seed;
    int                root0;
    int                root1;

    root0 = random_root();
    root1 = random_root();
    first = make_occasion(root0, root1, 3, 3, -1);
    second = make_occasion(root0, root1, 2, 2, first.window);

    read_lanes();
    load_table();
    configure(first);

    expect_occasion(first);
    expect_occasion(second);
    queue_samples(first, 1, 10);
    queue_candidates(first, 200, 100, 400);
    queue_samples(second, 0, 0);
    queue_candidates(second, 0, 0, 10);
    wait_occasions(2, "basic");
    if (u_samples.accepted != 2 * OCCASION_BEATS) begin
      fail($sformatf("%0d sample beats taken", u_samples.accepted));
    end
    check_status("basic");

    // Advances that wrap: bin 0 with its peak half a bin below, and bin 138
    // with its peak on the top zoom point. Two roots keep the paths apart.
    third = new();
    third.root[0] = root0;
    third.root[1] = root0 % 138 + 1;
    generator_seed = random_next();
    generator = new(generator_seed, 20);
    generator.add_path(third.root[0], ADVANCES - 8, 5000);
    generator.add_path(third.root[1], 0, 5000);
    generator.fill(third);
    third.add_candidate(candidate_beat(0, 0, 1'b0, 1'b0, 1'b0));
    third.add_candidate(candidate_beat(138, 1, 1'b1, 1'b1, 1'b0));
    third.window = third.suggest_window();
    third.compute();
    if (third.advance[0] < ADVANCES - 16 || third.advance[1] > 1) begin
      fail($sformatf("model gives advances %0d and %0d, which do not wrap", third.advance[0], third.advance[1]));
    end
    configure(third);
    run_occasion(third, 1, 0, "wrapped advances");
    check_status("wrapped advances");
  endtask

  // ------------------------------------------------------------------
  // Candidate port: empty, dropped and overfull occasions
  // ------------------------------------------------------------------

  task automatic test_candidates();
    occasion occ;
    int      root0;
    int      root1;
    int      window;
    int      count;

    root0 = random_root();
    root1 = random_root();
    read_lanes();
    load_table();

    // empty occasion
    occ = make_occasion(root0, root1, 1, 0, -1);
    window = occ.window;
    configure(occ);
    run_occasion(occ, 1, 0, "empty occasion");
    check_status("empty occasion");

    // empty beats that do not close, then an empty closing beat after two candidates
    occ = make_occasion(root0, root1, 2, 0, window);
    occ.candidate_beat.delete();
    occ.add_candidate(candidate_beat(17, 0, 1'b0, 1'b0, 1'b1));
    occ.add_candidate(candidate_beat(coarse_bin(random_range(0, 2223)), 0, 1'b1, 1'b0, 1'b0));
    occ.add_candidate(candidate_beat(200, 1, 1'b0, 1'b0, 1'b1));
    occ.add_candidate(candidate_beat(random_range(0, 138), 1, 1'b0, 1'b0, 1'b0));
    occ.add_candidate(candidate_beat(5, 1, 1'b1, 1'b1, 1'b1));
    occ.compute();
    run_occasion(occ, 0, 0, "empty beats");
    check_status("empty beats");

    // DROPPED saturates
    occ = make_occasion(root0, root1, 1, 0, window);
    occ.candidate_beat.delete();
    for (int index = 0; index < 260; index++) begin
      occ.add_candidate(candidate_beat(index % 139, 0, 1'b0, 1'b0, 1'b1));
    end
    occ.add_candidate(candidate_beat(random_range(0, 138), 0, 1'b0, 1'b1, 1'b0));
    occ.compute();
    run_occasion(occ, 0, 0, "saturated drops");
    check_status("saturated drops");

    // 33 and 40 candidates, each followed by a normal occasion
    for (int step = 0; step < 2; step++) begin
      count = (step == 0) ? 33 : 40;
      occ = make_occasion(root0, root1, 4, count, window);
      if (occ.dropped != count - CANDIDATES) begin
        fail($sformatf("model drops %0d of %0d candidates", occ.dropped, count));
      end
      run_occasion(occ, 0, 0, $sformatf("%0d candidates", count));
      check_status($sformatf("%0d candidates", count));

      occ = make_occasion(root0, root1, 1, 1, window);
      run_occasion(occ, 1, 0, $sformatf("occasion after %0d candidates", count));
      check_status($sformatf("occasion after %0d candidates", count));
    end
  endtask

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  task automatic expect_kind(input logic [2:0] kind, input logic [11:0] address, input logic [31:0] data,
                             input logic [2:0] expected, input string what, output logic [31:0] rdata);
    int          state;
    logic [2:0]  rkind;
    for (int attempt = 0; attempt < 50; attempt++) begin
      u_ring.access(kind, address, data, state, rkind, rdata);
      if (state != ANSWERED) begin
        fail($sformatf("%s: request lost", what));
        return;
      end
      // a busy answered in the request's own slot is the node's, not the core's
      if (!(rkind == KIND_BUSY && u_ring.response_immediate[u_ring.next_id - 1])) begin
        break;
      end
    end
    if (rkind != expected) begin
      fail($sformatf("%s: answered with kind %0d, expected %0d", what, rkind, expected));
    end
  endtask

  task automatic check_rw(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] value;
    for (int step = 0; step < 4; step++) begin
      value = (step == 0) ? 32'hFFFF_FFFF : (step == 1) ? 32'h0 : random_next();
      u_ring.write(address, value);
      u_ring.expect_read(address, value & mask, name);
    end
    u_ring.write(address, 32'd0);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int          ids[$];
    int          id;
    int          lane;
    int          entry;
    int          entered;
    int          polls;
    logic [11:0] unmapped[$];
    logic [11:0] addresses[$];

    read_lanes();

    // reset values
    u_ring.expect_read(REG_CONTROL, 32'd0, "CONTROL");
    u_ring.expect_read(REG_ROOT, 32'd0, "ROOT");
    u_ring.expect_read(REG_WINDOW, 32'd0, "WINDOW");
    u_ring.expect_read(REG_SNAP_SEL, 32'd0, "SNAP_SEL");
    u_ring.expect_read(REG_TABLE_SEL, 32'd0, "TABLE_SEL");
    u_ring.expect_read(REG_STATUS, 32'd0, "STATUS");
    u_ring.expect_read(REG_DROPPED, 32'd0, "DROPPED");
    u_ring.expect_read(REG_SNAP_RE_LO, 32'd0, "SNAP_RE_LO");
    u_ring.expect_read(REG_SNAP_RE_HI, 32'd0, "SNAP_RE_HI");
    u_ring.expect_read(REG_SNAP_IM_LO, 32'd0, "SNAP_IM_LO");
    u_ring.expect_read(REG_SNAP_IM_HI, 32'd0, "SNAP_IM_HI");

    // read-write registers
    enable_allowed = 1'b1;
    check_rw(REG_CONTROL, 32'h0000_0001, "CONTROL");
    enable_allowed = 1'b0;
    check_rw(REG_ROOT, 32'h0000_FFFF, "ROOT");
    check_rw(REG_WINDOW, 32'h0000_001F, "WINDOW");
    check_rw(REG_SNAP_SEL, 32'h0000_007F, "SNAP_SEL");
    check_rw(REG_TABLE_SEL, 32'h0000_0007, "TABLE_SEL");

    // read-only registers take writes and keep their values
    u_ring.write(REG_ID, 32'h0);
    u_ring.expect_read(REG_ID, {24'h4550_01, 8'(lanes)}, "ID after a write");
    u_ring.write(REG_STATUS, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_STATUS, 32'd0, "STATUS after a write");
    u_ring.write(REG_DROPPED, 32'hFFFF_FFFF);
    u_ring.expect_read(REG_DROPPED, 32'd0, "DROPPED after a write");
    for (int index = 0; index < 4; index++) begin
      u_ring.write(REG_SNAP_RE_LO + 12'(index), random_next());
      u_ring.expect_read(REG_SNAP_RE_LO + 12'(index), 32'd0, "snapshot after a write");
    end

    // tables: random contents, read back in full from every lane
    for (int index = 0; index < 256; index++) begin
      table_value[index] = random_next();
      u_ring.write(REG_TABLE + 12'(index), table_value[index]);
    end
    for (lane = 0; lane < lanes; lane++) begin
      u_ring.write(REG_TABLE_SEL, 32'(lane));
      for (int index = 0; index < 256; index++) begin
        u_ring.expect_read(REG_TABLE + 12'(index), table_value[index], $sformatf("TABLE %0d of lane %0d", index, lane));
      end
    end

    // a TABLE_SEL past the last lane reads zero
    for (int select = lanes; select < 8; select++) begin
      u_ring.write(REG_TABLE_SEL, 32'(select));
      for (int index = 0; index < 4; index++) begin
        entry = random_range(0, 255);
        u_ring.expect_read(REG_TABLE + 12'(entry), 32'd0, $sformatf("TABLE %0d with TABLE_SEL %0d", entry, select));
      end
    end

    // one write reaches every lane
    entry = random_range(0, 255);
    value = random_next();
    u_ring.write(REG_TABLE + 12'(entry), value);
    for (int other = 0; other < lanes; other++) begin
      u_ring.write(REG_TABLE_SEL, 32'(other));
      u_ring.expect_read(REG_TABLE + 12'(entry), value, $sformatf("TABLE %0d of lane %0d after a write", entry, other));
    end
    u_ring.write(REG_TABLE + 12'(entry), table_value[entry]);
    u_ring.write(REG_TABLE_SEL, 32'd0);

    // unmapped addresses and unknown kinds
    unmapped = '{12'h006, 12'h007, 12'h00E, 12'h00F, 12'h010, 12'h0FF, 12'h200, 12'h7FF, 12'hFFF};
    foreach (unmapped[index]) begin
      expect_kind(KIND_READ, 12'(unmapped[index]), 32'd0, KIND_ERROR, $sformatf("read of %h", unmapped[index]), value);
      expect_kind(KIND_WRITE, 12'(unmapped[index]), 32'h1, KIND_ERROR, $sformatf("write of %h", unmapped[index]), value);
    end
    expect_kind(3'd2, REG_CONTROL, 32'h1, KIND_ERROR, "request of kind 2", value);
    expect_kind(3'd3, REG_ID, 32'h0, KIND_ERROR, "request of kind 3", value);
    u_ring.expect_read(REG_CONTROL, 32'd0, "CONTROL after unknown kinds");

    // requests in consecutive slots: one response each, busy at once
    addresses = '{REG_ID, REG_CONTROL, REG_ROOT, REG_WINDOW, REG_SNAP_SEL, REG_TABLE_SEL, REG_STATUS, REG_DROPPED,
                  REG_SNAP_RE_LO, REG_SNAP_RE_HI, REG_SNAP_IM_LO, REG_SNAP_IM_HI, REG_TABLE + 12'd3, REG_TABLE + 12'd9,
                  12'h006, REG_TABLE + 12'd77};
    u_ring.wait_idle();
    ids.delete();
    foreach (addresses[index]) begin
      u_ring.issue(KIND_READ, addresses[index], 32'd0, id);
      ids.push_back(id);
    end
    foreach (ids[index]) begin
      u_ring.wait_finished(ids[index]);
    end
    entered = 0;
    foreach (ids[index]) begin
      id = ids[index];
      if (u_ring.request_state[id] != ANSWERED) begin
        fail($sformatf("back-to-back request %0d lost", index));
      end else if (u_ring.response_immediate[id]) begin
        if (u_ring.response_kind[id] != KIND_BUSY) begin
          fail("an immediate response is not busy");
        end
      end else begin
        entered++;
        if (u_ring.response_kind[id] == KIND_BUSY) begin
          fail($sformatf("back-to-back read of %h busy in the core", addresses[index]));
        end
        if (addresses[index] == REG_ID && u_ring.response_data[id] != {24'h4550_01, 8'(lanes)}) begin
          fail("back-to-back read of ID returns wrong data");
        end
      end
    end
    if (entered < 2 || entered > 8) begin
      fail($sformatf("%0d of 16 back-to-back requests entered the crossing", entered));
    end

    // a master that fills every slot still receives its waiting response
    u_ring.wait_idle();
    u_ring.issue(KIND_WRITE, REG_WINDOW, 32'd21, id);
    ids.delete();
    for (int index = 0; index < 40; index++) begin
      u_ring.issue(KIND_READ, REG_ID, 32'd0, polls);
      ids.push_back(polls);
    end
    u_ring.wait_finished(ids[ids.size() - 1]);
    u_ring.wait_idle();
    if (u_ring.request_state[id] != ANSWERED || u_ring.response_kind[id] != KIND_OK) begin
      fail("write among polls not answered ok");
    end else if (u_ring.response_edge[id] > u_ring.request_edge[ids[ids.size() - 1]] + 1) begin
      fail("write among polls answered only after the polls stopped");
    end
    u_ring.expect_read(REG_WINDOW, 32'd21, "WINDOW written among polls");

    // words for other nodes pass with hop less one, responses too
    u_ring.wait_idle();
    u_ring.issue(KIND_WRITE, REG_SNAP_SEL, 32'h35, id);
    for (int index = 0; index < 64; index++) begin
      u_ring.issue_word({3'(index % 8), 4'((index / 8) + 1 + (index % 2) * 7), random_payload()}, polls);
    end
    for (int index = 0; index < 8; index++) begin
      u_ring.issue_word({3'(4 + index % 4), 4'd0, random_payload()}, polls);
    end
    u_ring.wait_idle();
    u_ring.expect_read(REG_SNAP_SEL, 32'h35, "SNAP_SEL written among passing words");
  endtask

  // ------------------------------------------------------------------
  // Result back-pressure
  // ------------------------------------------------------------------

  task automatic test_backpressure();
    occasion first;
    occasion second;
    int      root0;
    int      root1;

    root0 = random_root();
    root1 = random_root();
    first = make_occasion(root0, root1, 3, 4, -1);
    second = make_occasion(root0, root1, 2, 3, first.window);
    read_lanes();
    load_table();
    configure(first);

    u_results.set_mode(READY_DELAY, 0, 5000);
    run_occasion(first, 0, 0, "blocked results");
    if (u_results.longest_stall < 5000) begin
      fail($sformatf("longest result stall %0d cycles", u_results.longest_stall));
    end
    check_status("blocked results");

    u_results.set_mode(READY_RANDOM, 30, 0);
    run_occasion(second, 1, 20, "random ready");
    check_status("random ready");
    $display("result stalls: %0d cycles, longest %0d", u_results.stall_cycles, u_results.longest_stall);
  endtask

  // ------------------------------------------------------------------
  // Accesses in every phase
  // ------------------------------------------------------------------

  task automatic test_phases();
    occasion     first;
    occasion     second;
    occasion     third;
    logic [31:0] value;
    int          root0;
    int          root1;
    int          entry;

    read_lanes();
    root0 = random_root();
    root1 = random_root();
    first = make_occasion(root0, root1, 2, 2, -1);

    // the sample port stays closed until CONTROL.enable
    expect_occasion(first);
    queue_samples(first, 1, 60);
    wait_clk(400);
    if (u_samples.accepted != 0) begin
      fail("samples taken before CONTROL.enable");
    end
    expect_phase(0, "closed port");
    load_table();
    u_ring.write(REG_ROOT, {16'd0, 8'(root1), 8'(root0)});
    u_ring.write(REG_WINDOW, 32'(first.window));
    wait_clk(300);
    if (u_samples.accepted != 0) begin
      fail("samples taken before CONTROL.enable");
    end

    // ingest: ROOT writes busy, tables open, enable cleared without effect
    set_enable(1'b1);
    while (u_samples.accepted == 0) begin
      @(posedge clk);
    end
    expect_phase(1, "ingest");
    expect_kind(KIND_WRITE, REG_ROOT, 32'h0000_3344, KIND_BUSY, "ROOT write in ingest", value);
    u_ring.expect_read(REG_ROOT, {16'd0, 8'(root1), 8'(root0)}, "ROOT after a busy write");
    entry = random_range(0, 255);
    expect_kind(KIND_WRITE, REG_TABLE + 12'(entry), table_value[entry], KIND_OK, "TABLE write in ingest", value);
    expect_kind(KIND_READ, REG_TABLE + 12'(entry), 32'd0, KIND_OK, "TABLE read in ingest", value);
    if (value != table_value[entry]) begin
      fail($sformatf("TABLE %0d reads %h in ingest", entry, value));
    end
    set_enable(1'b0);
    expect_phase(1, "ingest after enable cleared");
    if (u_samples.accepted >= OCCASION_BEATS) begin
      fail("ingest ended before its accesses were done: the checks above ran in the wrong phase");
    end

    // evaluation: TABLE busy, ROOT open
    queue_candidates(first, 0, 0, 20);
    while (samp_state != SAMP_CLOSED) begin
      @(posedge clk);
    end
    wait_clk(300);
    expect_phase(2, "evaluation");
    entry = random_range(0, 255);
    expect_kind(KIND_WRITE, REG_TABLE + 12'(entry), 32'h1234_5678, KIND_BUSY, "TABLE write in evaluation", value);
    expect_kind(KIND_READ, REG_TABLE + 12'(entry), 32'd0, KIND_BUSY, "TABLE read in evaluation", value);
    root0 = random_root();
    root1 = random_root();
    expect_kind(KIND_WRITE, REG_ROOT, {16'd0, 8'(root1), 8'(root0)}, KIND_OK, "ROOT write in evaluation", value);
    if (occasions_ended != 0) begin
      fail("evaluation ended before its accesses were done");
    end

    // the port stays closed after the occasion while enable is clear
    second = make_occasion(root0, root1, 2, 2, first.window);
    queue_samples(second, 0, 0);
    wait_occasions(1, "phases first");
    wait_clk(500);
    if (u_samples.accepted != OCCASION_BEATS) begin
      fail("samples taken after the occasion with CONTROL.enable clear");
    end
    expect_phase(0, "idle");
    u_ring.expect_read(REG_TABLE + 12'(entry), table_value[entry], "TABLE entry after busy write");
    u_ring.write(REG_TABLE + 12'(entry), table_value[entry]);
    check_status("phases first");

    // roots written during evaluation serve the next occasion
    expect_occasion(second);
    set_enable(1'b1);
    queue_candidates(second, 0, 0, 20);
    wait_occasions(2, "phases second");
    check_status("phases second");

    // a core reset clears the roots and keeps the tables
    core_reset(CORE_RESET_CYCLES);
    wait_core_ready();
    u_ring.expect_read(REG_ROOT, 32'd0, "ROOT after a core reset");
    u_ring.expect_read(REG_CONTROL, 32'd0, "CONTROL after a core reset");
    u_ring.expect_read(REG_WINDOW, 32'd0, "WINDOW after a core reset");
    entry = random_range(0, 255);
    u_ring.expect_read(REG_TABLE + 12'(entry), table_value[entry], "TABLE after a core reset");
    third = make_occasion(0, 0, 1, 1, -1);
    u_ring.write(REG_WINDOW, 32'(third.window));
    set_enable(1'b1);
    run_occasion(third, 1, 0, "phases after reset");
    check_status("phases after reset");
  endtask

  // ------------------------------------------------------------------
  // Core reset in mid-occasion
  // ------------------------------------------------------------------

  // Candidate offered from the release: the eighth clk edge takes it.
  task automatic reset_then_access(input int stage, input logic [11:0] first_beat, input bit hold_results);
    int          state;
    longint      taken;
    longint      release_edge;
    logic [2:0]  rkind;
    logic [31:0] rdata;

    rst_n = 1'b0;
    forget_core_state();

    // Keep res_tready low through the reset, so that a beat the reset
    // failed to clear is still offered afterwards and shows as an extra one.
    // The delay must not drop below the stall already counted, or the sink
    // takes the beat at the reset edge.
    if (hold_results) begin
      u_results.set_mode(READY_DELAY, 0, 1000000);
    end
    #(RING_PERIOD * CORE_RESET_CYCLES + real'(random_range(0, 99)) / 10.0);
    release_core();
    release_edge = clk_edges;
    u_candidates.clear_log();
    u_candidates.push(first_beat, 0);
    u_ring.access(KIND_READ, REG_CONTROL, 32'd0, state, rkind, rdata);
    if (state != ANSWERED || !(rkind == KIND_OK || rkind == KIND_ERROR || rkind == KIND_BUSY)) begin
      fail($sformatf("stage %0d: ring access after the core reset: state %0d kind %0d", stage, state, rkind));
    end else if (rkind == KIND_OK && rdata != 32'd0) begin
      fail($sformatf("stage %0d: CONTROL reads %h after a core reset", stage, rdata));
    end
    while (u_candidates.accepted_edge.size() == 0) begin
      @(posedge clk);
    end
    taken = u_candidates.accepted_edge[0] - release_edge;
    if (taken != 8) begin
      fail($sformatf("stage %0d: first candidate after reset taken on edge %0d after release, expected 8", stage, taken));
    end
    u_ring.expect_read(REG_STATUS, 32'd0, "STATUS after a core reset");
    u_ring.expect_read(REG_DROPPED, 32'd0, "DROPPED after a core reset");
    u_results.set_mode(READY_ALWAYS, 100, 0);
  endtask

  task automatic test_core_reset();
    occasion victim;
    occasion next;
    int      root0;
    int      root1;
    int      stream;

    read_lanes();
    load_table();
    root0 = random_root();
    root1 = random_root();

    // stage 0 in ingest, 1 with candidates before the samples, 2 in
    // evaluation, 3 while a result beat waits to be accepted
    for (int stage = 0; stage < 4; stage++) begin
      victim = make_occasion(root0, root1, 2, 3, -1);
      configure(victim);
      expect_occasion(victim);

      if (stage == 1) begin
        queue_candidates(victim, 0, 30, 60);
        wait_clk(70);
      end else if (stage == 3) begin
        u_results.set_mode(READY_DELAY, 0, 1000000);
        queue_samples(victim, 1, 5);
        queue_candidates(victim, 0, 0, 5);
        while (!(res_tvalid && !res_tready)) begin
          @(posedge clk);
        end
        wait_clk(random_range(1, 300));
      end else begin
        queue_samples(victim, 1, 5);
        if (stage == 0) begin
          wait_clk(random_range(200, 2000));
        end else begin
          queue_candidates(victim, 0, 0, 5);
          while (samp_state != SAMP_CLOSED) begin
            @(posedge clk);
          end
          wait_clk(random_range(3000, 9000));
        end
      end

      next = make_occasion(root0, root1, 1, 2, victim.window);
      reset_then_access(stage, next.candidate_beat[0], stage == 3);
      configure(next);
      expect_occasion(next);
      queue_samples(next, 0, 0);
      u_candidates.push(next.candidate_beat[1], 50);
      wait_occasions(occasions_ended + 1, $sformatf("occasion after reset %0d", stage));
      check_status($sformatf("occasion after reset %0d", stage));
    end

    // short and long occasions
    next = make_occasion(root0, root1, 2, 1, -1);
    stream = random_range(0, STREAMS - 1);
    while (next.sample[stream].size() > 100) begin
      void'(next.sample[stream].pop_back());
    end
    next.sample[(stream + 5) % STREAMS].delete();
    next.compute();
    if (!next.short_error) begin
      fail("model misses the short occasion");
    end
    configure(next);
    run_occasion(next, 1, 0, "short occasion");
    check_status("short occasion");

    // every stream long, one by eleven beats, so each count must stop at 139
    next = make_occasion(root0, root1, 2, 1, -1);
    stream = random_range(0, STREAMS - 1);
    for (int s = 0; s < STREAMS; s++) begin
      for (int extra = (s == stream) ? 11 : random_range(1, 3); extra > 0; extra--) begin
        next.add_sample(s, random_next());
      end
    end
    next.compute();
    if (!next.long_error || next.short_error) begin
      fail("model misses the long occasion");
    end
    configure(next);
    run_occasion(next, 1, 0, "long occasion");
    check_status("long occasion");

    // one beat in all, so the zero fill must clear every word of the long
    // occasion from address 0
    next = make_occasion(root0, root1, 2, 1, -1);
    stream = random_range(0, STREAMS - 1);
    for (int s = 0; s < STREAMS; s++) begin
      while (next.sample[s].size() > ((s == stream) ? 1 : 0)) begin
        void'(next.sample[s].pop_back());
      end
    end
    next.compute();
    configure(next);
    run_occasion(next, 1, 0, "occasion of one beat");
    check_status("occasion of one beat");

    ring_during_core_reset();
    test_scan_resets();
  endtask

  // ------------------------------------------------------------------
  // Ring traffic while the core is held in reset
  // ------------------------------------------------------------------

  // Words for other nodes pass unchanged, and each request addressed to the
  // node is answered with error in its own slot.
  task automatic ring_during_core_reset();
    int          ids[$];
    int          id;
    logic [50:0] word;

    u_ring.wait_idle();
    rst_n = 1'b0;
    forget_core_state();
    wait_ring(CORE_RESET_CYCLES);

    for (int index = 0; index < 32; index++) begin
      case (index % 4)
        0: begin
          u_ring.issue((index % 8 == 0) ? KIND_READ : KIND_WRITE, REG_TABLE + 12'(index), random_next(), id);
          ids.push_back(id);
        end
        1: begin
          word = random_word(0, 3, 1, 15);
          u_ring.issue_word(word, id);
        end
        2: begin
          word = random_word(4, 7, 0, 15);
          u_ring.issue_word(word, id);
        end
        default: begin
          u_ring.issue_free_slot();
        end
      endcase
    end
    u_ring.wait_idle();

    foreach (ids[index]) begin
      id = ids[index];
      if (u_ring.request_state[id] != ANSWERED || u_ring.response_kind[id] != KIND_ERROR
          || !u_ring.response_immediate[id]) begin
        fail($sformatf("request %0d in a core reset: state %0d kind %0d immediate %0d", index,
                       u_ring.request_state[id], u_ring.response_kind[id], u_ring.response_immediate[id]));
      end
    end

    release_core();
    wait_core_ready();
    u_ring.expect_read(REG_STATUS, 32'd0, "STATUS after ring traffic in a core reset");
  endtask

  // ------------------------------------------------------------------
  // Resets in scan mode
  // ------------------------------------------------------------------

  // scan_mode bypasses both reset synchronizers, so each reset follows its
  // pin and is released two edges earlier than in functional use.
  task automatic test_scan_resets();
    int          id;
    int          early;
    int          state;
    logic [2:0]  rkind;
    logic [31:0] value;

    u_ring.wait_idle();
    @(negedge clk);
    scan_mode = 1'b1;

    // both resets high: the node serves and forwards
    u_ring.expect_read(REG_ID, {24'h4550_01, 8'(lanes)}, "ID in scan mode");
    u_ring.write(REG_WINDOW, 32'd13);
    u_ring.expect_read(REG_WINDOW, 32'd13, "WINDOW in scan mode");
    for (int index = 0; index < 8; index++) begin
      u_ring.issue_word(random_word(0, 7, 1, 15), id);
    end
    u_ring.wait_idle();

    // core reset from the pin: ports shut, the node refuses
    rst_n = 1'b0;
    forget_core_state();
    wait_ring(CORE_RESET_CYCLES);
    if (cand_ready !== 1'b0 || samp_tready !== 1'b0 || res_tvalid !== 1'b0) begin
      fail("port open during a core reset in scan mode");
    end
    u_ring.access(KIND_READ, REG_CONTROL, 32'd0, state, rkind, value);
    if (state != ANSWERED || rkind != KIND_ERROR) begin
      fail($sformatf("read during a core reset in scan mode: state %0d kind %0d data %h", state, rkind, value));
    end

    // the port checks expect cand_ready first on the sixth edge
    release_core();
    wait_core_ready();
    u_ring.expect_read(REG_WINDOW, 32'd0, "WINDOW after a core reset in scan mode");

    // ring reset from the pin: words are handled from the fifth edge
    ring_rst_n = 1'b0;
    #(RING_PERIOD * RING_RESET_CYCLES);
    release_ring();
    u_ring.issue_at(4, {KIND_READ, 4'd0, REG_ID, 32'd0}, early);
    u_ring.issue_at(5, {KIND_READ, 4'd0, REG_ID, 32'd0}, id);
    u_ring.wait_finished(early);
    u_ring.wait_finished(id);
    if (u_ring.request_state[early] != DISCARDED) begin
      fail($sformatf("request in the fourth slot after a scan-mode ring reset not discarded (state %0d)",
                     u_ring.request_state[early]));
    end
    if (u_ring.request_state[id] != ANSWERED || u_ring.response_kind[id] != KIND_OK
        || u_ring.response_data[id] != {24'h4550_01, 8'(lanes)}) begin
      fail($sformatf("request in the fifth slot after a scan-mode ring reset: state %0d",
                     u_ring.request_state[id]));
    end

    @(negedge clk);
    scan_mode = 1'b0;
    u_ring.expect_read(REG_ID, {24'h4550_01, 8'(lanes)}, "ID after scan mode");
  endtask

  // ------------------------------------------------------------------
  // Resets across a ring transfer
  // ------------------------------------------------------------------

  task automatic test_crossing();
    int          id;
    int          early;
    int          late;
    int          entry;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          core_hit;
    bit          ring_hit;
    int          state;
    logic [2:0]  kind;
    int          outcome[3][4];

    read_lanes();
    load_table();
    foreach (outcome[which, result]) begin
      outcome[which][result] = 0;
    end

    // quarter ring cycles over the first six of the transfer
    for (int offset = 0; offset < 24; offset++) begin
      for (int which = 0; which < 3; which++) begin
        core_hit = which != 1;
        ring_hit = which != 0;
        entry = random_range(0, 255);
        u_ring.read(REG_TABLE + 12'(entry), old_value);
        new_value = random_next();
        u_ring.wait_idle();

        // reset a quarter ring cycle later at each step
        u_ring.issue(KIND_WRITE, REG_TABLE + 12'(entry), new_value, id);
        while (u_ring.request_state[id] == 0) begin
          #(0.1);
        end
        #(u_ring.request_time[id] + real'(offset) * RING_PERIOD / 4.0 + real'(random_range(1, 24)) / 10.0 - $realtime);
        if (core_hit) begin
          rst_n = 1'b0;
          forget_core_state();
        end
        if (ring_hit) begin
          ring_rst_n = 1'b0;
        end
        fork
          if (core_hit) begin
            #(RING_PERIOD * CORE_RESET_CYCLES);
            release_core();
          end
          if (ring_hit) begin
            #(RING_PERIOD * RING_RESET_CYCLES);
            release_ring();
          end
        join

        // first slots after the ring reset: the seventh edge is handled
        if (ring_hit) begin
          u_ring.issue_at(6, {KIND_READ, 4'd0, REG_TABLE + 12'(entry), 32'd0}, early);
          u_ring.issue_at(7, {KIND_READ, 4'd0, REG_TABLE + 12'(entry), 32'd0}, late);
          u_ring.wait_finished(early);
          u_ring.wait_finished(late);
          if (u_ring.request_state[early] != DISCARDED) begin
            fail($sformatf("request in the sixth slot after a ring reset not discarded (state %0d)",
                           u_ring.request_state[early]));
          end
          if (u_ring.request_state[late] != ANSWERED) begin
            fail($sformatf("request in the seventh slot after a ring reset not answered (state %0d)",
                           u_ring.request_state[late]));
          end else if (u_ring.response_kind[late] == KIND_ERROR) begin
            fail("request in the seventh slot after a ring reset answered with error");
          end
        end

        // outcome of the access caught by the reset
        u_ring.wait_finished(id);
        state = u_ring.request_state[id];
        kind = (state == ANSWERED) ? u_ring.response_kind[id] : 3'd7;
        wait_core_ready();
        wait_ring(3);
        u_ring.read(REG_TABLE + 12'(entry), value);
        if (state == ANSWERED && kind == KIND_OK) begin
          outcome[which][0]++;
          if (value != new_value) begin
            fail($sformatf("offset %0d reset %0d: write answered ok but TABLE %0d reads %h", offset, which, entry, value));
          end
        end else if (state == ANSWERED && kind == KIND_ERROR && core_hit) begin
          outcome[which][1]++;
        end else if (state == VOIDED && ring_hit) begin
          outcome[which][2]++;
        end else begin
          outcome[which][3]++;
          fail($sformatf("offset %0d reset %0d: write ends in state %0d kind %0d", offset, which, state, kind));
        end
        if (value != old_value && value != new_value) begin
          fail($sformatf("offset %0d reset %0d: TABLE %0d reads %h, neither %h nor %h", offset, which, entry,
                         value, old_value, new_value));
        end

        // the crossing works again
        new_value = random_next();
        u_ring.write(REG_TABLE + 12'(entry), new_value);
        u_ring.expect_read(REG_TABLE + 12'(entry), new_value, "TABLE after a reset in a transfer");
        u_ring.write(REG_TABLE + 12'(entry), twiddle_word(entry));
      end
    end

    $display("transfer outcomes (ok, error, voided): core %0d %0d %0d, ring %0d %0d %0d, both %0d %0d %0d",
             outcome[0][0], outcome[0][1], outcome[0][2], outcome[1][0], outcome[1][1], outcome[1][2],
             outcome[2][0], outcome[2][1], outcome[2][2]);
    if (outcome[0][1] == 0 || outcome[1][2] == 0 || outcome[2][2] == 0) begin
      fail("the sweep missed the transfer: no error or voided outcome seen");
    end

    // no stale access lands later
    for (int index = 0; index < 256; index++) begin
      table_value[index] = twiddle_word(index);
      u_ring.expect_read(REG_TABLE + 12'(index), table_value[index], $sformatf("TABLE %0d after the sweep", index));
    end

    // ring resets in mid-traffic leave the occasion alone
    begin
      occasion occ;
      int      root0;
      int      root1;
      root1 = random_root();
      root0 = random_root();
      occ = make_occasion(root0, root1, 2, 2, -1);
      configure(occ);
      expect_occasion(occ);
      queue_samples(occ, 1, 20);
      queue_candidates(occ, 0, 0, 50);
      while (u_samples.accepted < 1000) begin
        @(posedge clk);
      end
      ring_reset_in_traffic();
      while (samp_state != SAMP_CLOSED) begin
        @(posedge clk);
      end
      wait_clk(random_range(2000, 6000));
      ring_reset_in_traffic();
      wait_occasions(1, "occasion with ring resets");
      u_ring.expect_read(REG_CONTROL, 32'd1, "CONTROL after ring resets");
      check_status("occasion with ring resets");
    end
  endtask

  task automatic ring_reset_in_traffic();
    int          id;
    int          late;
    logic [31:0] value;

    for (int index = 0; index < 24; index++) begin
      if (index % 3 == 0) begin
        u_ring.issue(KIND_READ, REG_STATUS + 12'(index % 2), 32'd0, id);
      end else begin
        u_ring.issue_word(random_word(0, 7, 1, 15), id);
      end
    end
    wait_ring(random_range(3, 20));
    #(real'(random_range(1, 99)) / 10.0);
    ring_rst_n = 1'b0;
    #(RING_PERIOD * RING_RESET_CYCLES);
    release_ring();
    u_ring.issue_at(7, {KIND_READ, 4'd0, REG_ID, 32'd0}, late);
    u_ring.wait_finished(late);
    if (u_ring.request_state[late] != ANSWERED || u_ring.response_kind[late] == KIND_ERROR) begin
      fail("first request after a ring reset in traffic not served");
    end
    u_ring.read(REG_STATUS, value);
    if (value[1:0] == 2'd0) begin
      fail("STATUS.phase idle after a ring reset in mid-occasion");
    end
  endtask

  // ------------------------------------------------------------------
  // Slow candidates
  // ------------------------------------------------------------------

  task automatic test_slow();
    occasion first;
    occasion second;
    occasion third;
    int      root0;
    int      root1;
    longint  second_taken;

    root0 = random_root();
    root1 = random_root();
    first = make_occasion(root0, root1, 3, 3, -1);
    second = make_occasion(root0, root1, 2, 2, first.window);
    third = make_occasion(root0, root1, 1, 1, first.window);
    read_lanes();
    load_table();
    configure(first);

    // the banks hold while candidates trickle in
    expect_occasion(first);
    expect_occasion(second);
    expect_occasion(third);
    queue_samples(first, 0, 0);
    queue_candidates(first, 3000, 15000, 20000);

    // the next occasion's candidates wait behind the closing beat
    queue_candidates(second, 0, 0, 3);
    queue_samples(second, 1, 0);
    wait_occasions(2, "slow candidates");
    second_taken = u_candidates.accepted_edge[3];
    if (second_taken <= end_edges[0]) begin
      fail("second occasion's candidate taken before the first occasion ended");
    end

    // candidates before their samples
    queue_candidates(third, 0, 0, 0);
    u_candidates.wait_idle();
    wait_clk(200);
    queue_samples(third, 1, 30);
    wait_occasions(3, "candidates before samples");
    check_status("slow candidates");
  endtask

  // ------------------------------------------------------------------
  // Window overflow and snapshot
  // ------------------------------------------------------------------

  task automatic check_snapshot(input occasion occ, input int lane, input int stream);
    longint      re;
    longint      im;
    int          job;
    logic [31:0] re_lo;
    logic [31:0] re_hi;
    logic [31:0] im_lo;
    logic [31:0] im_hi;
    logic [35:0] got_re;
    logic [35:0] got_im;

    // one candidate: lane 0 ends on the split-band job, the others on zoom jobs
    if (lane == 0) begin
      occ.split_dump(0, stream, 1'b1, re, im);
    end else begin
      job = lane;
      while (job + lanes <= ZOOM - 1) begin
        job += lanes;
      end
      occ.zoom_dump(0, job - 8, stream, re, im);
    end
    u_ring.read(REG_SNAP_RE_LO, re_lo);
    u_ring.read(REG_SNAP_RE_HI, re_hi);
    u_ring.read(REG_SNAP_IM_LO, im_lo);
    u_ring.read(REG_SNAP_IM_HI, im_hi);
    got_re = {re_hi[3:0], re_lo};
    got_im = {im_hi[3:0], im_lo};
    if (got_re !== 36'(re) || got_im !== 36'(im) || re_hi[31:4] != 0 || im_hi[31:4] != 0) begin
      fail($sformatf("snapshot of lane %0d stream %0d reads %h %h, expected %h %h", lane, stream,
                     got_re, got_im, 36'(re), 36'(im)));
    end
  endtask

  task automatic test_window();
    occasion occ;
    int      root0;
    int      root1;
    int      lane;
    int      stream;
    int      suggested;

    root0 = random_root();
    root1 = random_root();
    read_lanes();
    load_table();

    // small window: overflow, snapshot of a zoom lane
    occ = make_occasion(root0, root1, 2, 1, -1);
    suggested = occ.window;
    occ.window = (suggested > 3) ? suggested - 3 : 0;
    occ.compute();
    if (!occ.overflow) begin
      fail("model shows no overflow for a small window");
    end
    lane = random_range(1, lanes - 1);
    stream = random_range(0, STREAMS - 1);
    configure(occ);
    u_ring.write(REG_SNAP_SEL, {25'd0, 3'(lane), 4'(stream)});
    run_occasion(occ, 0, 0, "small window");
    check_snapshot(occ, lane, stream);
    u_ring.expect_read(REG_STATUS, 32'h0000_0040, "STATUS after a small window");
    u_ring.write(REG_STATUS, 32'h0000_0030);
    u_ring.expect_read(REG_STATUS, 32'h0000_0040, "STATUS.overflow after clearing other bits");
    check_status("small window");
    u_ring.expect_read(REG_STATUS, 32'h0, "STATUS after clearing");

    // large window: no overflow, snapshot of lane 0 (split-band upper half)
    occ = make_occasion(root0, root1, 2, 1, -1);
    occ.window = (suggested < 29) ? suggested + 2 : 31;
    occ.compute();
    if (occ.overflow) begin
      fail("model shows overflow for a large window");
    end
    stream = random_range(0, STREAMS - 1);
    u_ring.write(REG_WINDOW, 32'(occ.window));
    u_ring.write(REG_SNAP_SEL, {25'd0, 3'd0, 4'(stream)});
    run_occasion(occ, 1, 0, "large window");
    check_snapshot(occ, 0, stream);
    check_status("large window");
  endtask

  // ------------------------------------------------------------------
  // Drop run that ends after its occasion
  // ------------------------------------------------------------------

  task automatic test_schedule_late_last();
    occasion full;
    occasion next;
    int      root0;
    int      root1;
    int      held;
    int      first;

    root0 = random_root();
    root1 = random_root();
    read_lanes();
    load_table();

    // 32 stored, then an empty beat and a candidate with last, both dropped
    full = make_occasion(root0, root1, 4, CANDIDATES + 2, -1);
    held = full.candidate_beat.size() - 1;
    full.candidate_beat[held - 1] = candidate_beat(random_range(0, 138), 0, 1'b0, 1'b0, 1'b1);
    full.compute();
    if (full.dropped != 2 || full.consumed != CANDIDATES + 2) begin
      fail($sformatf("model drops %0d of %0d beats", full.dropped, full.consumed));
    end
    next = make_occasion(root0, root1, 2, 2, full.window);
    configure(full);

    // The beat with last waits until the full occasion has ended, so it must
    // close nothing and the next occasion's candidates must be stored.
    first = occasions_ended;
    expect_occasion(full);
    expect_occasion(next);
    queue_samples(full, 0, 0);
    for (int index = 0; index < held; index++) begin
      u_candidates.push(full.candidate_beat[index], (index == 0) ? 0 : random_range(0, 20));
    end
    wait_occasions(first + 1, "full occasion");
    u_candidates.push(full.candidate_beat[held], 0);
    queue_candidates(next, 0, 0, 10);
    queue_samples(next, 1, 0);
    wait_occasions(first + 2, "occasion after a late last");
    check_status("late last");
  endtask

  // ------------------------------------------------------------------
  // Late candidate behind a split-band job
  // ------------------------------------------------------------------

  // Candidates stored before the first round start their zoom jobs on
  // lanes 0 and 5 only. A candidate that comes after the last stored one's
  // peak, while a held result beat keeps the split-band round from
  // starting, starts on lane 1 behind that job, so the fit reads the
  // candidate's tag from lane 1.
  task automatic test_lanes_late_start();
    occasion     occ;
    int          root0;
    int          root1;
    int          chain;
    int          base;
    int          late_bin[3];
    logic [11:0] late_beat;
    int          first;
    bit          flag;

    root0 = random_root();
    root1 = random_root();
    late_bin[0] = random_range(64, 127);
    late_bin[1] = random_range(139, 255);
    late_bin[2] = random_range(0, 63);
    read_lanes();
    load_table();
    first = occasions_ended;

    // One priority flag for every candidate of an occasion, so that the
    // issue order is the arrival order with and without priority first.
    for (int step = 0; step < 3; step++) begin
      chain = step + 2;
      flag = step == 1;
      occ = make_occasion(root0, root1, 2, chain + 1, -1);
      for (int index = 0; index < chain; index++) begin
        occ.candidate_beat[index][9] = flag;
      end
      late_beat = candidate_beat(late_bin[step], (step + 1) % 2, flag, 1'b1, 1'b0);
      occ.candidate_beat[chain] = late_beat;
      occ.window = occ.suggest_window();
      occ.compute();
      configure(occ);

      base = results_checked;
      expect_occasion(occ);
      queue_samples(occ, 0, 0);
      for (int index = 0; index < chain; index++) begin
        u_candidates.push(occ.candidate_beat[index], 0);
      end

      // The beat before the last chained one comes during that candidate's
      // last round, so holding it keeps the next round waiting past the peak.
      while (results_checked < base + chain - 2) begin
        @(posedge clk);
      end
      u_results.set_mode(READY_DELAY, 0, 3 * ROUND_CYCLES);
      while (!res_tvalid) begin
        @(posedge clk);
      end
      wait_clk(2 * ROUND_CYCLES);
      u_candidates.push(late_beat, 0);
      u_candidates.wait_idle();
      if (results_checked != base + chain - 2) begin
        fail($sformatf("late candidate %0d taken after the held result beat", chain));
      end

      while (results_checked < base + chain - 1) begin
        @(posedge clk);
      end
      u_results.set_mode(READY_ALWAYS, 100, 0);
      wait_occasions(first + step + 1, $sformatf("late candidate %0d", chain));
      check_status($sformatf("late candidate %0d", chain));
    end
  endtask

  // ------------------------------------------------------------------
  // Result held across rounds
  // ------------------------------------------------------------------

  // The first beat of an occasion is held for as long as two more
  // candidates take. If rounds went on meanwhile, the next beat would fill
  // the CORDIC registers behind the result register and the split-band
  // result after it would find no room. Since no round starts while a beat
  // waits, only the round in flight can finish a beat during the hold, and
  // every beat after the second leaves later than in the same occasion
  // taken at once by the hold, less one round and one wait for a peak.
  task automatic test_held_result();
    occasion occ;
    int      root0;
    int      root1;
    int      hold;
    int      rounds;
    int      target;
    longint  limit;
    longint  taken[2][$];
    longint  delay;
    longint  least;

    root0 = random_root();
    root1 = random_root();
    occ = make_occasion(root0, root1, 3, 5, -1);
    hold = (2 * ((JOBS + lanes - 1) / lanes) + 2) * ROUND_CYCLES;
    rounds = (JOBS * occ.stored.size() - 1 + lanes - 1) / lanes + 1;
    configure(occ);

    // Taken at once, then held. A lost beat would leave the occasion open,
    // so each pass has a time limit of its own: the ingest, the rounds and
    // two rounds more, and the hold.
    for (int pass = 0; pass < 2; pass++) begin
      target = occasions_ended + 1;
      limit = clk_edges + (longint'(rounds) + 3) * longint'(ROUND_CYCLES) + longint'(pass) * longint'(hold);
      u_candidates.clear_log();
      u_results.beat_edge.delete();
      if (pass == 1) begin
        u_results.set_mode(READY_DELAY, 0, hold);
      end
      expect_occasion(occ);
      queue_samples(occ, 0, 0);
      queue_candidates(occ, 0, 0, 0);
      while (u_results.beat_edge.size() == 0 && clk_edges < limit) begin
        @(posedge clk);
      end
      u_results.set_mode(READY_ALWAYS, 100, 0);
      while (occasions_ended < target && clk_edges < limit) begin
        @(posedge clk);
      end
      if (occasions_ended < target) begin
        fail($sformatf("held result, pass %0d: occasion still open after %0d cycles", pass,
                       (rounds + 3) * ROUND_CYCLES + pass * hold));
      end
      foreach (u_results.beat_edge[index]) begin
        taken[pass].push_back(u_results.beat_edge[index] - u_candidates.accepted_edge[0]);
      end
    end

    if (taken[0].size() == 0 || taken[1].size() == 0 || taken[1][0] - taken[0][0] < longint'(hold)) begin
      fail("first result not held");
    end
    least = longint'(hold);
    for (int index = 2; index < taken[0].size() && index < taken[1].size(); index++) begin
      delay = taken[1][index] - taken[0][index];
      if (delay < longint'(hold) - longint'(ROUND_CYCLES) - longint'(PEAK_WAIT_LIMIT)) begin
        fail($sformatf("result %0d of the held occasion leaves %0d cycles later than taken at once, expected %0d or more",
                       index, delay, hold - ROUND_CYCLES - PEAK_WAIT_LIMIT));
      end
      if (delay < least) begin
        least = delay;
      end
    end
    if (taken[1].size() > 0) begin
      $display("held result: first beat held %0d cycles, beats from the third delayed %0d cycles or more",
               taken[1][0] - taken[0][0], least);
    end
    check_status("held result");
  endtask

  // ------------------------------------------------------------------
  // Window written during the last dump
  // ------------------------------------------------------------------

  // The writes land from about 53 to 18 cycles before the result beat, which
  // brackets the last dump's four products.
  localparam int WRITE_EARLIEST = 70;
  localparam int WRITE_STEPS    = 40;

  // Beat of one candidate whose last split-band dump (stream 15, upper
  // half) takes a second window for its real and imaginary parts.
  function automatic logic [63:0] last_dump_beat(occasion occ, int re_shift, int im_shift);
    longint      d_re;
    longint      d_im;
    longint      cross_re;
    longint      cross_im;
    int          l_re;
    int          l_im;
    int          t_re;
    int          t_im;
    logic [63:0] beat;

    cross_re = 0;
    cross_im = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      occ.split_dump(0, stream, 1'b0, d_re, d_im);
      l_re = window_value(d_re, occ.window);
      l_im = window_value(d_im, occ.window);
      occ.split_dump(0, stream, 1'b1, d_re, d_im);
      t_re = window_value(d_re, (stream == STREAMS - 1) ? re_shift : occ.window);
      t_im = window_value(d_im, (stream == STREAMS - 1) ? im_shift : occ.window);
      cross_re += t_re * l_re + t_im * l_im;
      cross_im += t_im * l_re - t_re * l_im;
    end
    beat = occ.result_data[0];
    beat[23:12] = cordic_slope(cross_re, cross_im);
    return beat;
  endfunction

  // The write of WINDOW is moved one cycle at a time across the last dump
  // of an occasion. The dump in flight must take one window for each part,
  // so the beat is the old window's, the new one's, or the old real part
  // with the new imaginary part. A start delay of 0 to 9 cycles moves the
  // ring clock against the core, and two of those phases land on the same
  // cycle, so the coarse step is 9 cycles rather than 10.
  task automatic test_combine_window();
    occasion     occ;
    logic [63:0] both_new;
    logic [63:0] im_new;
    int          second;
    int          first_write;
    int          target;
    int          seen[4];
    longint      span;
    int          root0;
    int          root1;

    read_lanes();
    load_table();
    root1 = random_root();
    root0 = random_root();
    occ = make_occasion(root0, root1, 2, 1, -1);
    if (occ.window > 29 || occ.overflow) begin
      fail($sformatf("window %0d leaves no room for a larger one", occ.window));
      return;
    end
    second = occ.window + 2;
    both_new = last_dump_beat(occ, second, second);
    im_new = last_dump_beat(occ, occ.window, second);
    if (both_new == occ.result_data[0] || im_new == both_new) begin
      fail("the second window leaves the slope unchanged");
    end

    // reference run and its span from candidate to result
    configure(occ);
    u_candidates.clear_log();
    u_results.beat_edge.delete();
    run_occasion(occ, 0, 0, "reference");
    span = u_results.beat_edge[0] - u_candidates.accepted_edge[0];
    first_write = int'(span) - WRITE_EARLIEST;

    foreach (seen[index]) begin
      seen[index] = 0;
    end
    for (int step = 0; step < WRITE_STEPS; step++) begin
      u_ring.write(REG_WINDOW, 32'(occ.window));
      wait_clk(step % 10);
      u_candidates.clear_log();
      target = occasions_ended + 1;
      expect_occasion(occ);
      allowed_data.push_back(both_new);
      allowed_data.push_back(im_new);
      queue_samples(occ, 0, 0);
      queue_candidates(occ, 0, 0, 0);
      while (u_candidates.accepted_edge.size() == 0) begin
        @(posedge clk);
      end
      wait_clk(first_write + 9 * (step / 10));
      u_ring.write(REG_WINDOW, 32'(second));
      wait_occasions(target, "window step");
      seen[allowed_match + 1]++;
    end
    $display("window steps: %0d old, %0d new, %0d new imaginary part", seen[0], seen[1], seen[2]);
    if (seen[0] == 0 || seen[1] == 0) begin
      fail("the writes of WINDOW did not cross the last dump");
    end
    u_ring.write(REG_WINDOW, 32'(occ.window));
    check_status("window steps");
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    #(0.002);
    case (test_name)
      "workload":     edge_limit = 420000 + 32 * 12000;
      "candidates":   edge_limit = 1100000 + 400000;
      "backpressure": edge_limit = 220000 + 200000 + 200000;
      "slow":         edge_limit = 250000;
      "window":       edge_limit = 300000 + 900000;
      default:        edge_limit = 300000;
    endcase

    start_up();

    case (test_name)
      "workload":     test_workload();
      "basic":        test_basic();
      "candidates": begin
        test_candidates();
        test_schedule_late_last();
      end
      "ring":         test_ring();
      "backpressure": begin
        test_backpressure();
        test_lanes_late_start();
        test_held_result();
      end
      "phases":       test_phases();
      "core_reset":   test_core_reset();
      "crossing":     test_crossing();
      "slow":         test_slow();
      "window": begin
        test_window();
        test_combine_window();
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing left hanging
    u_ring.wait_idle();
    if (expected_data.size() != 0) begin
      fail($sformatf("%0d result beats never came", expected_data.size()));
    end
    if (!u_samples.idle() || !u_candidates.idle()) begin
      fail("beats left unaccepted");
    end
    $display("test %s: %0d result beats checked, %0d clk cycles", test_name, results_checked, clk_edges);
    finish_bench();
  end

endmodule
