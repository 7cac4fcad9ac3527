// ----------------------------------------------------------------------
// sram_gates_tb.sv   SRAM clock-gate enables of the whole block
// ----------------------------------------------------------------------

module sram_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import prach_model_pkg::*;

  localparam int LANES = 6;

  // ------------------------------------------------------------------
  // Register map and ring kinds
  // ------------------------------------------------------------------

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CONTROL   = 12'h001;
  localparam logic [11:0] REG_ROOT      = 12'h002;
  localparam logic [11:0] REG_WINDOW    = 12'h003;
  localparam logic [11:0] REG_TABLE_SEL = 12'h005;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_TABLE     = 12'h100;

  localparam int READY_ALWAYS = 0;
  localparam int READY_DELAY  = 2;

  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  RING_RESET_CYCLES = 8;
  localparam real RING_PERIOD       = 10.0;
  localparam int  ROUND_CYCLES      = STREAMS * SUBCARRIERS;

  // ------------------------------------------------------------------
  // Clocks and plusargs
  // ------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

  real         ring_phase = 0.1;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1;
  string       test_name = "last_words";

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "last_words";
    end
    random_state = seed * 32'h9E37_79B9 + 32'h1;
    ring_phase = 0.1 + real'((seed * 37) % 98) / 10.0;
  end

  initial begin
    #(0.001);
    forever begin
      #(0.5);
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
  // Design and drivers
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic [36:0] sample_beat;
  logic        core_active = 1'b0;
  logic        core_window;

  assign samp_tdata = sample_beat[31:0];
  assign samp_tdest = sample_beat[35:32];
  assign samp_tlast = sample_beat[36];

  elster_prach #(
    .LANES (LANES)
  ) dut (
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tb_ring_master u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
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
  // Errors and random numbers
  // ------------------------------------------------------------------

  int errors = 0;
  bit checks_armed = 1'b0;

  function automatic int total_errors();
    return errors + u_ring.errors + u_results.errors;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH ERROR %0t: %s", $time, message);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  task automatic finish_bench();
    if (total_errors() == 0) begin
      $display("case %s: PASS", test_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("case %s: FAIL (%0d errors)", test_name, total_errors());
      $display("BENCH FAIL: %0d errors", total_errors());
      $fatal(1, "bench failed");
    end
  endtask

  // ------------------------------------------------------------------
  // Core reset tracking
  // ------------------------------------------------------------------

  longint clk_edges = 0;
  int     rise_edges = 0;
  bit     reset_seen = 1'b0;
  bit     core_live = 1'b0;
  int     ring_edges_after_core = 0;

  // The eighth edge after rst_n rises may carry the first transfer, the
  // sixth in scan mode, which bypasses the reset synchronizers.
  always @(negedge clk) begin
    core_active = rst_n && rise_edges >= (scan_mode ? 5 : 7);
  end

  always @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_edges_after_core = 0;
    end else if (ring_edges_after_core < 1000) begin
      ring_edges_after_core++;
    end
  end

  assign core_window = !rst_n || ring_edges_after_core < 6;

  // ------------------------------------------------------------------
  // Result scoreboard
  // ------------------------------------------------------------------

  logic [63:0] expected_data[$];
  bit          expected_last[$];
  int          results_checked = 0;
  int          occasions_ended = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (!rst_n) begin
      rise_edges = 0;
      reset_seen = 1'b1;
      expected_data.delete();
      expected_last.delete();
    end else if (rise_edges < 1000000) begin
      rise_edges++;
    end
    core_live = reset_seen && rst_n && rise_edges >= (scan_mode ? 6 : 8);

    if (core_live && res_tvalid && res_tready) begin
      if (expected_data.size() == 0) begin
        fail($sformatf("unexpected result beat %h", res_tdata));
      end else begin
        if (res_tdata !== expected_data[0] || res_tlast !== expected_last[0]) begin
          fail($sformatf("result beat %0d is %h last %0d, model gives %h last %0d", results_checked, res_tdata,
                         res_tlast, expected_data[0], expected_last[0]));
        end
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
      end
      results_checked++;
      if (res_tlast) begin
        occasions_ended++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------

  longint edge_limit = 300000;

  always @(posedge clk) begin
    if (clk_edges > edge_limit) begin
      fail($sformatf("watchdog: case %s still running after %0d clk cycles", test_name, edge_limit));
      finish_bench();
    end
    if (clk_edges % 256 == 0 && total_errors() >= 20) begin
      $display("BENCH ERROR %0t: too many errors, stopping", $time);
      finish_bench();
    end
  end

  // ------------------------------------------------------------------
  // Reference of the SRAM enables
  // ------------------------------------------------------------------

  // The bench decodes every enable again from the scheduler's ticks and
  // jobs, the ingest writes and the ring's table strobes. Index i of the
  // pipeline holds the ticks that lane stage i + 1 holds.
  logic                   ref_rst_q = 1'b1;
  logic [LANES-1:0]       ref_job_q = '0;
  logic [LANES-1:0]       ref_accept;
  logic [15:0]            ref_read;
  logic [15:0]            ref_pair_we = '0;
  logic [15:0]            ref_pair_re = '0;
  logic [2:0][LANES-1:0]  pipe_accept = '0;
  logic [2:0][3:0]        pipe_slot = '0;
  logic [2:0][7:0]        pipe_address = '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ref_accept[lane] = dut.tick_valid && (dut.tick_round_first ? dut.job_valid[lane] : ref_job_q[lane]);
    end
    ref_read = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ref_accept[lane]) begin
        ref_read[4'(dut.tick_slot + 4'(lane))] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    ref_rst_q <= dut.core_rst;

    if (ref_rst_q) begin
      ref_job_q <= '0;
    end else if (dut.tick_valid && dut.tick_round_first) begin
      ref_job_q <= dut.job_valid;
    end

    // a write to either bank of a pair drops the pair's reads
    for (int pair = 0; pair < 8; pair++) begin
      if (ref_rst_q) begin
        ref_pair_we[2*pair +: 2] <= '0;
        ref_pair_re[2*pair +: 2] <= '0;
      end else begin
        ref_pair_we[2*pair +: 2] <= dut.bank_we[2*pair +: 2];
        ref_pair_re[2*pair +: 2] <= (|dut.bank_we[2*pair +: 2]) ? 2'b00 : ref_read[2*pair +: 2];
      end
    end

    pipe_accept  <= ref_rst_q ? '0 : {pipe_accept[1:0], ref_accept};
    pipe_slot    <= {pipe_slot[1:0], dut.tick_slot};
    pipe_address <= {pipe_address[1:0], dut.bank_raddr};
  end

  // ------------------------------------------------------------------
  // Round monitor
  // ------------------------------------------------------------------

  logic [LANES-1:0] round_jobs = '0;
  bit               round_just_ended = 1'b0;
  int               rounds_seen = 0;
  int               lane_leaves_back_to_back = 0;
  int               lane_leaves_after_gap = 0;
  int               lane_joins = 0;
  int               stalled_round_ends = 0;

  always @(posedge clk) begin
    if (checks_armed && dut.tick_valid && dut.tick_round_first) begin
      rounds_seen++;
      if (rounds_seen > 1 && (round_jobs & ~dut.job_valid) != '0) begin
        if (round_just_ended) begin
          lane_leaves_back_to_back++;
        end else begin
          lane_leaves_after_gap++;
        end
      end
      if ((dut.job_valid & ~round_jobs) != '0) begin
        lane_joins++;
      end
      round_jobs <= dut.job_valid;
    end
    round_just_ended <= dut.tick_valid && dut.tick_last && dut.tick_slot == 4'd15;
    if (checks_armed && dut.tick_valid && dut.tick_last && dut.tick_slot == 4'd15 && res_tvalid && !res_tready) begin
      stalled_round_ends++;
    end
    if (dut.core_rst) begin
      round_jobs <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Bank SRAMs: shadow contents, gated edges and enables
  // ------------------------------------------------------------------

  logic [63:0] bank_shadow[16][256];
  int          bank_writes = 0;
  int          gated_edges_checked = 0;
  int          scan_edges_checked = 0;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank_watch
    logic        sram_clk;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;
    int          pulses = 0;
    logic        ce_at_edge = 1'b0;
    logic        scan_at_edge = 1'b0;

    assign sram_clk = dut.g_pair[bank / 2].u_pair.g_bank[bank % 2].u_bank.u_sram.clk;
    assign ce       = dut.g_pair[bank / 2].u_pair.g_bank[bank % 2].u_bank.u_sram.ce_in;
    assign we       = dut.g_pair[bank / 2].u_pair.g_bank[bank % 2].u_bank.u_sram.we_in;
    assign addr     = dut.g_pair[bank / 2].u_pair.g_bank[bank % 2].u_bank.u_sram.addr_in;
    assign wdata    = dut.g_pair[bank / 2].u_pair.g_bank[bank % 2].u_bank.u_sram.wd_in;

    always @(posedge sram_clk) begin
      pulses++;
      if (ce === 1'b1 && we === 1'b1) begin
        bank_shadow[bank][addr] <= wdata;
        bank_writes++;
      end
    end

    always @(posedge clk) begin
      ce_at_edge = ce;
      scan_at_edge = scan_en;
      if (checks_armed && ce !== (ref_pair_we[bank] || ref_pair_re[bank])) begin
        fail($sformatf("bank %0d: CE %b, the decoded enable is %b (write %b, read %b)", bank, ce,
                       ref_pair_we[bank] || ref_pair_re[bank], ref_pair_we[bank], ref_pair_re[bank]));
      end
    end

    // Gated edges are counted over each whole cycle, so that an edge a
    // delta after clk is never raced.
    always @(negedge clk) begin
      if (checks_armed) begin
        if (pulses != int'(ce_at_edge === 1'b1 || scan_at_edge === 1'b1)) begin
          fail($sformatf("bank %0d: %0d gated edges on a clk edge with CE %b and scan_en %b", bank, pulses,
                         ce_at_edge, scan_at_edge));
        end
        gated_edges_checked++;
        if (scan_at_edge === 1'b1) begin
          scan_edges_checked++;
        end
      end
      pulses = 0;
    end
  end

  // ------------------------------------------------------------------
  // Twiddle tables: shadow contents, gated edges, enables and reads
  // ------------------------------------------------------------------

  logic [31:0] table_shadow[LANES][256];
  logic [31:0] table_value[256];
  int          table_writes = 0;
  int          bank_reads_checked = 0;
  int          last_words_checked = 0;
  int          round_last_words_checked = 0;
  int          table_reads_checked = 0;
  int          ring_reads_checked = 0;
  bit          fresh_bank_read = 1'b0;
  bit          fresh_table_read = 1'b0;
  int          first_reads_after_reset = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_watch
    logic        sram_clk;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        expected_ce;
    int          pulses = 0;
    logic        ce_at_edge = 1'b0;
    logic        scan_at_edge = 1'b0;
    logic [7:0]  lane_read_address = '0;
    logic        ring_read_pending = 1'b0;
    logic [7:0]  ring_read_address = '0;

    assign sram_clk = dut.g_lane[lane].u_lane.u_table.u_sram.clk;
    assign ce       = dut.g_lane[lane].u_lane.u_table.u_sram.ce_in;
    assign we       = dut.g_lane[lane].u_lane.u_table.u_sram.we_in;
    assign addr     = dut.g_lane[lane].u_lane.u_table.u_sram.addr_in;
    assign wdata    = dut.g_lane[lane].u_lane.u_table.u_sram.wd_in;
    assign rdata    = dut.g_lane[lane].u_lane.u_table.u_sram.rd_out;

    assign expected_ce = pipe_accept[1][lane] || dut.tbl_we || (dut.tbl_re && dut.cfg_table_sel == 3'(lane));

    always @(posedge sram_clk) begin
      pulses++;
      if (ce === 1'b1 && we === 1'b1) begin
        table_shadow[lane][addr] <= wdata;
        table_writes++;
      end
    end

    always @(posedge clk) begin
      ce_at_edge = ce;
      scan_at_edge = scan_en;
      if (checks_armed && ce !== expected_ce) begin
        fail($sformatf("table %0d: CE %b, the decoded enable is %b (lane read %b, tbl_we %b, tbl_re %b, TABLE_SEL %0d)",
                       lane, ce, expected_ce, pipe_accept[1][lane], dut.tbl_we, dut.tbl_re, dut.cfg_table_sel));
      end
    end

    always @(negedge clk) begin
      if (checks_armed && pulses != int'(ce_at_edge === 1'b1 || scan_at_edge === 1'b1)) begin
        fail($sformatf("table %0d: %0d gated edges on a clk edge with CE %b and scan_en %b", lane, pulses,
                       ce_at_edge, scan_at_edge));
      end
      pulses = 0;
    end

    // Input and fold registers load here from the bank's read register and
    // the table's output. The address of each comes from the tick, not from
    // the SRAM's last read, so that a missed edge shows as a stale word.
    always @(posedge clk) begin
      logic [3:0]  bank;
      logic [7:0]  address;
      logic [47:0] word;
      if (checks_armed && pipe_accept[2][lane] && !ref_rst_q) begin
        bank = pipe_slot[2] + 4'(lane);
        address = pipe_address[2];
        word = bank_shadow[bank][address][47:0];
        if (dut.g_lane[lane].u_lane.stage_valid[3] !== 1'b1) begin
          fail($sformatf("lane %0d: input register idle for a term of bank %0d address %0d", lane, bank, address));
        end
        if (dut.g_lane[lane].u_lane.select[2*bank +: 2] == 2'b00) begin
          fail($sformatf("lane %0d: select register does not pick bank %0d", lane, bank));
        end
        if (dut.bank_rdata[bank] !== word) begin
          fail($sformatf("lane %0d: bank %0d read register holds %h, the shadow word at address %0d is %h", lane,
                         bank, dut.bank_rdata[bank], address, word));
        end
        bank_reads_checked++;
        if (address == 8'd138) begin
          last_words_checked++;
          if (pipe_slot[2] == 4'd15) begin
            round_last_words_checked++;
          end
        end
        if (rdata !== table_shadow[lane][lane_read_address]) begin
          fail($sformatf("lane %0d: table reads %h, the shadow word at address %0d is %h", lane, rdata,
                         lane_read_address, table_shadow[lane][lane_read_address]));
        end
        table_reads_checked++;
        if (fresh_bank_read) begin
          fresh_bank_read = 1'b0;
          first_reads_after_reset++;
        end
      end
      if (pipe_accept[1][lane]) begin
        lane_read_address <= addr;
      end

      // ring read of the table, taken into tbl_rdata one edge after the SRAM
      if (checks_armed && ring_read_pending) begin
        if (rdata !== table_shadow[lane][ring_read_address]) begin
          fail($sformatf("table %0d: ring read of address %0d gives %h, the shadow word is %h", lane,
                         ring_read_address, rdata, table_shadow[lane][ring_read_address]));
        end
        ring_reads_checked++;
        if (fresh_table_read) begin
          fresh_table_read = 1'b0;
          first_reads_after_reset++;
        end
      end
      ring_read_pending <= !ref_rst_q && dut.tbl_re && dut.cfg_table_sel == 3'(lane) && !pipe_accept[1][lane];
      ring_read_address <= dut.tbl_addr;
    end
  end

  // ------------------------------------------------------------------
  // Reset, ring and occasion helpers
  // ------------------------------------------------------------------

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic release_core();
    @(negedge clk);
    #(0.25);
    rst_n = 1'b1;
  endtask

  task automatic release_ring();
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    while (!core_live || core_window) begin
      @(posedge clk);
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RING_PERIOD * (RING_RESET_CYCLES + 2));
    release_ring();
    release_core();
    wait_core_ready();
    while (!ring_rst_n || u_ring.edges_since_rise < 8) begin
      @(posedge ring_clk);
    end
    checks_armed = 1'b1;
  endtask

  // Every check stays armed through the reset, because the reference
  // decode takes the core reset as the design does.
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    u_results.set_mode(READY_ALWAYS, 100, 0);
    #(RING_PERIOD * CORE_RESET_CYCLES + real'(random_range(0, 99)) / 10.0);
    release_core();
    fresh_bank_read = 1'b1;
    fresh_table_read = 1'b1;
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    u_ring.read(REG_ID, id);
    if (id !== {24'h4550_01, 8'(LANES)}) begin
      fail($sformatf("ID reads %h, expected %0d lanes", id, LANES));
    end
  endtask

  task automatic load_table();
    for (int entry = 0; entry < 256; entry++) begin
      table_value[entry] = twiddle_word(entry);
      u_ring.write(REG_TABLE + 12'(entry), table_value[entry]);
    end
  endtask

  task automatic check_table_entry(input int lane, input int entry);
    u_ring.write(REG_TABLE_SEL, 32'(lane));
    u_ring.expect_read(REG_TABLE + 12'(entry), table_value[entry], $sformatf("TABLE %0d of lane %0d", entry, lane));
  endtask

  function automatic occasion make_occasion(int paths, int candidates);
    preamble_generator generator;
    int unsigned       generator_seed;
    occasion           occ;
    int                delay[$];
    int                path_root[$];
    int                bin;
    int                root;

    occ = new();
    occ.root[1] = random_range(1, 138);
    occ.root[0] = random_range(1, 138);

    // The seed is drawn first, because Verilator passes 0 to a constructor
    // for an argument that is a function call.
    generator_seed = random_next();
    generator = new(generator_seed, 20);
    for (int path = 0; path < paths; path++) begin
      root = path % 2;
      delay.push_back(random_range(0, ADVANCES - 1));
      path_root.push_back(root);
      generator.add_path(occ.root[root], delay[path], random_range(2500, 6000));
    end
    generator.fill(occ);

    for (int index = 0; index < candidates; index++) begin
      if (index < paths) begin
        bin = coarse_bin(delay[index]);
        root = path_root[index];
      end else begin
        bin = random_range(0, 138);
        root = random_range(0, 1);
      end
      occ.add_candidate({1'b0, index == candidates - 1, 1'b0, 1'(root), 8'(bin)});
    end
    occ.window = occ.suggest_window();
    occ.compute();
    return occ;
  endfunction

  task automatic configure(input occasion occ);
    u_ring.write(REG_ROOT, {16'd0, 8'(occ.root[1]), 8'(occ.root[0])});
    u_ring.write(REG_WINDOW, 32'(occ.window));
    u_ring.write(REG_CONTROL, 32'd1);
  endtask

  task automatic queue_samples(input occasion occ, input int gap);
    for (int k = 0; k < SUBCARRIERS; k++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        u_samples.push({k == SUBCARRIERS - 1 && stream == STREAMS - 1, 4'(stream), occ.sample[stream][k]}, gap);
      end
    end
  endtask

  task automatic start_occasion(input occasion occ, input int gap);
    foreach (occ.result_data[index]) begin
      expected_data.push_back(occ.result_data[index]);
      expected_last.push_back(occ.result_last[index]);
    end
    queue_samples(occ, gap);
    foreach (occ.candidate_beat[index]) begin
      u_candidates.push(occ.candidate_beat[index], 0);
    end
  endtask

  task automatic run_occasion(input occasion occ);
    int target;
    target = occasions_ended + 1;
    configure(occ);
    start_occasion(occ, 0);
    while (occasions_ended < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_phase(input int phase);
    while (dut.phase != 2'(phase)) begin
      @(posedge clk);
    end
  endtask

  task automatic require(input bit condition, input string what);
    if (!condition) begin
      fail($sformatf("case did not reach its target: %s", what));
    end
  endtask

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------

  // Every slot ends with reads whose SRAM edge falls in the next slot, and
  // every round with reads whose edge falls after the round.
  task automatic test_last_words();
    occasion occ;
    occ = make_occasion(2, 2);
    run_occasion(occ);
    require(last_words_checked > 0, "last words of a slot checked");
    require(round_last_words_checked > 0, "last words of a round checked");
  endtask

  // One candidate leaves lane 5 idle in the third round, which follows the
  // second at once, and lanes 1 to 5 in the fourth, which waits for the
  // peak. The next occasion gives those lanes jobs again.
  task automatic test_round_gap();
    occasion first;
    occasion second;
    first = make_occasion(1, 1);
    second = make_occasion(2, 2);
    run_occasion(first);
    run_occasion(second);
    require(lane_leaves_back_to_back > 0, "lane without a job in a round that follows at once");
    require(lane_leaves_after_gap > 0, "lane without a job in a round after a gap");
    require(lane_joins > 0, "lane with a job after a round without");
  endtask

  // Every result beat is held for two rounds, so the first candidate's
  // beat holds the later rounds across a round end.
  task automatic test_result_stall();
    occasion occ;
    occ = make_occasion(2, 3);
    u_results.set_mode(READY_DELAY, 0, 2 * ROUND_CYCLES);
    run_occasion(occ);
    u_results.set_mode(READY_ALWAYS, 100, 0);
    require(stalled_round_ends > 0, "round end during a result stall");
    require(u_results.longest_stall >= 2 * ROUND_CYCLES, "result stall of two rounds");
  endtask

  // Reads from every lane, writes that reach every lane, and accesses
  // during ingest, when the banks are written.
  task automatic test_ring_table();
    occasion     occ;
    int          entry;
    logic [31:0] saved;

    for (int lane = 0; lane < LANES; lane++) begin
      check_table_entry(lane, random_range(0, 255));
    end

    for (int step = 0; step < 8; step++) begin
      entry = random_range(0, 255);
      saved = table_value[entry];
      table_value[entry] = random_next();
      u_ring.write(REG_TABLE + 12'(entry), table_value[entry]);
      for (int lane = 0; lane < LANES; lane++) begin
        check_table_entry(lane, entry);
      end
      table_value[entry] = saved;
      u_ring.write(REG_TABLE + 12'(entry), saved);
      check_table_entry(random_range(0, LANES - 1), entry);
    end

    // gaps between sample beats keep ingest long enough for the accesses
    occ = make_occasion(2, 1);
    configure(occ);
    start_occasion(occ, 3);
    wait_phase(1);
    for (int step = 0; step < 4; step++) begin
      entry = random_range(0, 255);
      u_ring.write(REG_TABLE + 12'(entry), table_value[entry]);
      check_table_entry(random_range(0, LANES - 1), entry);
    end
    require(dut.phase == 2'd1, "table accesses during ingest");
    while (occasions_ended < 1) begin
      @(posedge clk);
    end

    // tables after the lanes' own reads
    for (int lane = 0; lane < LANES; lane++) begin
      check_table_entry(lane, random_range(0, 255));
    end
    u_ring.write(REG_TABLE_SEL, 32'd0);
    require(ring_reads_checked >= 60, "ring reads of the tables");
  endtask

  // rst_n pulsed in evaluation and in ingest, each followed at once by a
  // table read and a new occasion.
  task automatic test_core_reset();
    occasion victim;
    occasion next;
    int      lane;
    int      entry;

    for (int stage = 0; stage < 2; stage++) begin
      victim = make_occasion(2, 2);
      configure(victim);
      start_occasion(victim, 0);
      if (stage == 0) begin
        wait_phase(2);
        while (!dut.tick_valid) begin
          @(posedge clk);
        end
        wait_clk(random_range(1000, 4000));
      end else begin
        wait_phase(1);
        wait_clk(random_range(200, 1500));
      end
      core_reset_pulse();
      wait_core_ready();
      lane = random_range(0, LANES - 1);
      entry = random_range(0, 255);
      check_table_entry(lane, entry);

      next = make_occasion(1, 2);
      run_occasion(next);
    end
    require(first_reads_after_reset >= 4, "first bank and table reads after each reset");
  endtask

  // Scan shift with the core idle: every SRAM must see every clk edge.
  // Afterwards the core is reset, as after any scan test, and runs.
  task automatic test_scan_shift();
    occasion occ;

    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      scan_in = 17'(random_next());
    end
    scan_en = 1'b0;
    wait_clk(20);
    @(negedge clk);
    scan_mode = 1'b0;
    require(scan_edges_checked >= 16 * 200, "gated edges checked in scan shift");

    core_reset_pulse();
    wait_core_ready();
    occ = make_occasion(1, 1);
    run_occasion(occ);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    #(0.002);
    case (test_name)
      "result_stall": edge_limit = 400000;
      default:        edge_limit = 250000;
    endcase

    start_up();
    read_lanes();
    load_table();

    case (test_name)
      "last_words":   test_last_words();
      "round_gap":    test_round_gap();
      "result_stall": test_result_stall();
      "ring_table":   test_ring_table();
      "core_reset":   test_core_reset();
      "scan_shift":   test_scan_shift();
      default:        fail($sformatf("unknown case %s", test_name));
    endcase

    u_ring.wait_idle();
    if (expected_data.size() != 0) begin
      fail($sformatf("%0d result beats never came", expected_data.size()));
    end
    $display("case %s: %0d results, %0d bank and %0d table reads checked (%0d last words of a slot, %0d of a round)",
             test_name, results_checked, bank_reads_checked, table_reads_checked, last_words_checked,
             round_last_words_checked);
    $display("case %s: %0d ring table reads, %0d bank and %0d table writes, %0d bank gated-edge checks (%0d in scan)",
             test_name, ring_reads_checked, bank_writes, table_writes, gated_edges_checked, scan_edges_checked);
    $display("case %s: %0d rounds, lanes left idle %0d at once and %0d after a gap, %0d joins, %0d round ends stalled",
             test_name, rounds_seen, lane_leaves_back_to_back, lane_leaves_after_gap, lane_joins, stalled_round_ends);
    finish_bench();
  end

endmodule
