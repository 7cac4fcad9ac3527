// ----------------------------------------------------------------------
// lane_tb.sv   Unit testbench of one chirp-z lane
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module lane_tb;

  parameter int INDEX = 2;

  // cycles from a tick to the dump it closes
  localparam int DUMP_DELAY = 8;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              scan_en = 1'b0;
  logic [15:0][47:0] bank_rdata;
  logic [15:0]       bank_returning;
  logic              tick_valid = 1'b0;
  logic              tick_first = 1'b0;
  logic              tick_mid = 1'b0;
  logic              tick_last = 1'b0;
  logic              tick_round_first = 1'b0;
  logic [3:0]        tick_slot = '0;
  logic              job_valid = 1'b0;
  logic              job_root = 1'b0;
  logic              job_split = 1'b0;
  logic [23:0]       job_step = '0;
  logic [19:0]       job_tag = '0;
  logic              read_request;
  logic              tbl_we = 1'b0;
  logic              tbl_re = 1'b0;
  logic [7:0]        tbl_addr = '0;
  logic [31:0]       tbl_wdata = '0;
  logic [31:0]       tbl_rdata;
  logic              dump_valid;
  logic              dump_lo;
  logic              dump_last;
  logic [3:0]        dump_stream;
  logic [19:0]       dump_tag;
  logic [35:0]       dump_re;
  logic [35:0]       dump_im;

  lane #(
    .INDEX (INDEX)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .bank_rdata       (bank_rdata),
    .bank_returning   (bank_returning),
    .tick_valid       (tick_valid),
    .tick_first       (tick_first),
    .tick_mid         (tick_mid),
    .tick_last        (tick_last),
    .tick_round_first (tick_round_first),
    .tick_slot        (tick_slot),
    .job_valid        (job_valid),
    .job_root         (job_root),
    .job_split        (job_split),
    .job_step         (job_step),
    .job_tag          (job_tag),
    .read_request     (read_request),
    .tbl_we           (tbl_we),
    .tbl_re           (tbl_re),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata),
    .dump_valid       (dump_valid),
    .dump_lo          (dump_lo),
    .dump_last        (dump_last),
    .dump_stream      (dump_stream),
    .dump_tag         (dump_tag),
    .dump_re          (dump_re),
    .dump_im          (dump_im)
  );

  always #0.5 clk = ~clk;

  // Cycle n runs from the rising edge at n - 0.5 ns to the one at n + 0.5 ns.
  // Counting from the time keeps the count free of races between processes.
  function automatic int cycle();
    return int'($floor($realtime));
  endfunction

  // ------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------

  logic [47:0] bank_word [16][139];
  logic [7:0]  read_address = '0;
  logic        read_valid_1 = 1'b0;
  logic        read_valid_2 = 1'b0;
  logic [3:0]  read_bank_1;
  logic [3:0]  read_bank_2;
  logic [7:0]  read_address_1;
  logic [7:0]  read_address_2;

  // As in the pairs, only the bank that the lane requests is read, and its
  // read register alone loads on the third edge after the address.
  always @(posedge clk) begin
    read_valid_1   <= read_request;
    read_bank_1    <= tick_slot + 4'(INDEX);
    read_address_1 <= read_address;
    read_valid_2   <= read_valid_1;
    read_bank_2    <= read_bank_1;
    read_address_2 <= read_address_1;
    if (read_valid_2) begin
      bank_rdata[read_bank_2] <= bank_word[read_bank_2][read_address_2];
    end
  end

  assign bank_returning = read_valid_2 ? 16'(1) << read_bank_2 : '0;

  function automatic logic [11:0] random_field();
    int choice;
    choice = $urandom_range(7);
    if (choice == 0) begin
      return 12'h800;
    end
    if (choice == 1) begin
      return 12'h7ff;
    end
    return 12'($urandom);
  endfunction

  task automatic fill_banks();
    for (int bank = 0; bank < 16; bank++) begin
      for (int k = 0; k < 139; k++) begin
        bank_word[bank][k] = {random_field(), random_field(), random_field(), random_field()};
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------

  typedef struct {
    bit        valid;
    bit        root;
    bit        split;
    bit [23:0] step;
    bit [19:0] tag;
  } job_t;

  typedef struct {
    int        due;
    longint    re;
    longint    im;
    bit        lower;
    bit        last;
    bit [3:0]  stream;
    bit [19:0] tag;
  } dump_t;

  logic [31:0] table_model [256];
  dump_t       expected[$];

  function automatic bit [23:0] phase_step(int bin, int offset);
    longint folded;
    longint index;
    folded = bin >= 139 ? bin - 139 : bin;
    index  = ((8 * folded + offset) % 1112 + 1112) % 1112;
    return 24'((index * 4194304 + 139) / 278);
  endfunction

  function automatic void twiddle(bit [23:0] phi, output longint w_re, output longint w_im);
    int     octant;
    int     entry;
    longint c;
    longint s;
    octant = int'(phi[23:21]);
    entry  = int'(phi[20:13]);
    if (octant % 2 == 1) begin
      entry = 255 - entry;
    end
    c = longint'(signed'(table_model[entry][15:0]));
    s = longint'(signed'(table_model[entry][31:16]));
    case (octant)
      0:       begin w_re = c;  w_im = s;  end
      1:       begin w_re = s;  w_im = c;  end
      2:       begin w_re = -s; w_im = c;  end
      3:       begin w_re = -c; w_im = s;  end
      4:       begin w_re = -c; w_im = -s; end
      5:       begin w_re = -s; w_im = -c; end
      6:       begin w_re = s;  w_im = -c; end
      default: begin w_re = c;  w_im = -s; end
    endcase
  endfunction

  function automatic void slot_sum(job_t job, int slot, int first_k, int last_k,
                                   output longint re, output longint im);
    logic [47:0] word;
    logic [23:0] product;
    longint      p_i;
    longint      p_q;
    longint      w_re;
    longint      w_im;
    bit   [23:0] phi;
    re = 0;
    im = 0;
    for (int k = first_k; k <= last_k; k++) begin
      word    = bank_word[(slot + INDEX) % 16][k];
      product = job.root ? word[47:24] : word[23:0];
      p_i     = longint'(signed'(product[11:0]));
      p_q     = longint'(signed'(product[23:12]));
      phi     = 24'(longint'(k) * longint'(job.step));
      twiddle(phi, w_re, w_im);
      re += p_i * w_re - p_q * w_im;
      im += p_i * w_im + p_q * w_re;
    end
  endfunction

  // ------------------------------------------------------------------
  // Monitor
  // ------------------------------------------------------------------

  int errors = 0;
  int dumps_checked = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle(), message);
  endfunction

  // outputs are sampled in mid-cycle
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(dump_valid)) begin
        fail("dump_valid unknown");
      end else if (dump_valid) begin
        if (expected.size() == 0) begin
          fail("dump with none expected");
        end else begin
          dump_t want;
          want = expected.pop_front();
          if (want.due != cycle()) begin
            fail($sformatf("dump in cycle %0d, expected in %0d", cycle(), want.due));
          end
          if (longint'(signed'(dump_re)) != want.re || longint'(signed'(dump_im)) != want.im) begin
            fail($sformatf("dump (%0d, %0d), expected (%0d, %0d)",
                           signed'(dump_re), signed'(dump_im), want.re, want.im));
          end
          if (dump_lo !== want.lower || dump_last !== want.last) begin
            fail($sformatf("dump_lo %b dump_last %b, expected %b %b",
                           dump_lo, dump_last, want.lower, want.last));
          end
          if (dump_stream !== want.stream || dump_tag !== want.tag) begin
            fail($sformatf("stream %0d tag %h, expected %0d %h",
                           dump_stream, dump_tag, want.stream, want.tag));
          end
          dumps_checked++;
        end
      end
    end
  end

  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // A lane requests its bank at every tick of a round in which it has a
  // job, and the job flag counts from the round's first tick.
  bit round_job_valid = 1'b0;

  always @(posedge clk) begin
    if (checking && !rst && !dut.rst_q && read_request !== (tick_valid && round_job_valid)) begin
      fail($sformatf("read_request %b with tick_valid %b and a job flag of %b", read_request, tick_valid,
                     round_job_valid));
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  // Inputs change at the falling edge, so that no simulator can see them
  // in the same time step as the rising edge that samples them.

  task automatic idle_ticks();
    tick_valid       <= 1'b0;
    tick_first       <= 1'($urandom);
    tick_mid         <= 1'($urandom);
    tick_last        <= 1'($urandom);
    tick_round_first <= 1'($urandom);
    tick_slot        <= 4'($urandom);
    read_address     <= 8'($urandom);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      idle_ticks();
      @(negedge clk);
    end
  endtask

  task automatic present_tick(job_t job, int slot, int k);
    int    tick_cycle;
    dump_t entry;
    tick_cycle = cycle();

    tick_valid       <= 1'b1;
    tick_first       <= k == 0;
    tick_mid         <= k == 69;
    tick_last        <= k == 138;
    tick_round_first <= slot == 0 && k == 0;
    tick_slot        <= 4'(slot);
    read_address     <= 8'(k);
    if (slot == 0 && k == 0) begin
      round_job_valid = job.valid;
      job_valid <= job.valid;
      job_root  <= job.root;
      job_split <= job.split;
      job_step  <= job.step;
      job_tag   <= job.tag;
    end

    if (job.valid && (k == 138 || (k == 69 && job.split))) begin
      slot_sum(job, slot, (job.split && k == 138) ? 70 : 0, k, entry.re, entry.im);
      entry.due    = tick_cycle + DUMP_DELAY;
      entry.lower  = k == 69;
      entry.last   = k == 138 && slot == 15;
      entry.stream = 4'(slot + INDEX);
      entry.tag    = job.tag;
      expected.push_back(entry);
    end
  endtask

  // A ring access in mid-round must lose against the lane's own reads.
  task automatic ring_poke(int slot, int k, int address);
    if (slot == 7 && k == 60) begin
      tbl_we    <= 1'b1;
      tbl_addr  <= 8'(address);
      tbl_wdata <= ~table_model[address];
    end else if (slot == 7 && k == 61) begin
      tbl_we   <= 1'b0;
      tbl_re   <= 1'b1;
      tbl_addr <= 8'(address + 1);
    end else begin
      tbl_we <= 1'b0;
      tbl_re <= 1'b0;
    end
  endtask

  // round cut by a core reset at slot 5, k = 77, when stop_at_reset is set
  task automatic run_round(job_t job, int gap_percent, bit poke, bit stop_at_reset);
    logic [31:0] held_rdata;
    held_rdata = tbl_rdata;
    for (int slot = 0; slot < 16; slot++) begin
      for (int k = 0; k < 139; k++) begin
        while ($urandom_range(99) < gap_percent) begin
          idle(1);
        end
        if (stop_at_reset && slot == 5 && k == 77) begin
          apply_reset(6);
          return;
        end
        present_tick(job, slot, k);
        if (poke) begin
          ring_poke(slot, k, 17);
        end
        @(negedge clk);
      end
    end
    idle_ticks();
    if (poke && tbl_rdata !== held_rdata) begin
      fail("tbl_rdata changed by a read during a round");
    end
  endtask

  // Dumps due after the reset copy rises are lost.
  task automatic apply_reset(int cycles);
    int reset_cycle;
    reset_cycle = cycle();
    rst <= 1'b1;
    idle_ticks();
    round_job_valid = 1'b0;
    expected = expected.find(entry) with (entry.due <= reset_cycle);
    repeat (cycles) begin
      @(negedge clk);
      idle_ticks();
    end
    rst <= 1'b0;
    @(negedge clk);
  endtask

  task automatic load_table(bit expected_values);
    for (int entry = 0; entry < 256; entry++) begin
      logic [15:0] c;
      logic [15:0] s;
      if (expected_values) begin
        c = 16'($rtoi($floor(32767.0 * $cos((entry + 0.5) * 3.141592653589793 / 1024.0) + 0.5)));
        s = 16'($rtoi($floor(32767.0 * $sin((entry + 0.5) * 3.141592653589793 / 1024.0) + 0.5)));
      end else begin
        c = $urandom_range(3) == 0 ? 16'h8000 : 16'($urandom);
        s = $urandom_range(3) == 0 ? 16'h8000 : 16'($urandom);
      end
      table_model[entry] = {s, c};
      tbl_we    <= 1'b1;
      tbl_addr  <= 8'(entry);
      tbl_wdata <= {s, c};
      @(negedge clk);
    end
    tbl_we <= 1'b0;
  endtask

  // read data in the second cycle after tbl_re, then held
  task automatic check_table_read(int address);
    tbl_re   <= 1'b1;
    tbl_addr <= 8'(address);
    @(negedge clk);
    tbl_re   <= 1'b0;
    tbl_addr <= 8'($urandom);
    @(negedge clk);
    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      @(negedge clk);
      if (tbl_rdata !== table_model[address]) begin
        fail($sformatf("table entry %0d read %h, expected %h", address, tbl_rdata, table_model[address]));
      end
    end
  endtask

  task automatic expect_quiet_clock(int cycles);
    int edges_before;
    edges_before = gated_edges;
    idle(cycles);
    if (gated_edges != edges_before) begin
      fail($sformatf("gated clock ran %0d edges while idle", gated_edges - edges_before));
    end
  endtask

  function automatic job_t make_job(bit valid, bit root, bit split, bit [23:0] step);
    job_t job;
    job.valid = valid;
    job.root  = root;
    job.split = split;
    job.step  = step;
    job.tag   = 20'($urandom);
    return job;
  endfunction

  initial begin
    int unsigned seed;
    int          reset_edges;
    job_t        zoom;
    job_t        split;
    job_t        empty;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fill_banks();

    // reset from an unknown state
    reset_edges = gated_edges;
    repeat (8) @(negedge clk);
    if (gated_edges - reset_edges < 4) begin
      fail("gated clock stopped during reset");
    end
    checking = 1'b1;
    rst <= 1'b0;
    @(negedge clk);

    // table with the expected contents
    load_table(1'b1);
    check_table_read(0);
    check_table_read(1);
    check_table_read(128);
    check_table_read(255);
    expect_quiet_clock(30);

    // zoom, split band and an empty round back to back
    zoom  = make_job(1'b1, 1'b0, 1'b0, phase_step(37, -3));
    split = make_job(1'b1, 1'b1, 1'b1, phase_step(120, 5));
    empty = make_job(1'b0, 1'b1, 1'b1, phase_step(3, 0));
    run_round(zoom, 0, 1'b1, 1'b0);
    run_round(split, 0, 1'b0, 1'b0);
    begin
      int edges_before;
      present_tick(empty, 0, 0);
      @(negedge clk);
      for (int k = 1; k < 20; k++) begin
        present_tick(empty, 0, k);
        @(negedge clk);
      end
      edges_before = gated_edges;
      for (int slot = 0; slot < 16; slot++) begin
        for (int k = (slot == 0) ? 20 : 0; k < 139; k++) begin
          present_tick(empty, slot, k);
          @(negedge clk);
        end
      end
      if (gated_edges != edges_before) begin
        fail("gated clock ran during a round without a job");
      end
    end

    // ticks with gaps, then the poked entry must be unchanged
    run_round(make_job(1'b1, 1'b1, 1'b0, phase_step(200, 8)), 10, 1'b0, 1'b0);
    idle(10);
    expect_quiet_clock(20);
    check_table_read(17);
    check_table_read(18);

    // any table contents, extremes included
    load_table(1'b0);
    check_table_read(3);
    check_table_read(200);
    run_round(make_job(1'b1, 1'b0, 1'b1, 24'($urandom)), 0, 1'b0, 1'b0);

    // core reset in mid-round, next round in the first cycle after it
    run_round(make_job(1'b1, 1'b1, 1'b0, 24'($urandom)), 0, 1'b0, 1'b1);
    run_round(make_job(1'b1, 1'b1, 1'b1, 24'($urandom)), 0, 1'b0, 1'b0);
    idle(20);
    check_table_read(77);

    if (expected.size() != 0) begin
      fail($sformatf("%0d dumps missing", expected.size()));
    end
    $display("lane_tb: INDEX %0d, seed %0d, %0d dumps checked, %0d errors", INDEX, seed, dumps_checked, errors);
    if (errors == 0 && dumps_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
