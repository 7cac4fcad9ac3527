// ----------------------------------------------------------------------
// ingest_tb.sv   Unit test of the ingest
// ----------------------------------------------------------------------

module ingest_tb;

  import prach_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WATCHDOG = 20000;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic [31:0] samp_tdata;
  logic [3:0]  samp_tdest;
  logic        samp_tvalid;
  logic        samp_tlast;
  logic        samp_tready;
  logic        open;
  logic [7:0]  root0;
  logic [7:0]  root1;
  logic        started;
  logic        done;
  logic        err_short;
  logic        err_long;
  logic [15:0] bank_we;
  logic [7:0]  bank_waddr;
  logic [47:0] bank_wdata;

  always #0.5 clk = ~clk;

  ingest dut (.*);

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int failures;
  int checks;
  int faults;

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endfunction

  // cycle-by-cycle rules, counted once at the end
  function automatic void rule(bit condition, string what);
    if (!condition) begin
      faults++;
      if (faults <= 20) begin
        $display("FAIL %0t %s", $time, what);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Open, as the scheduler drives it
  // ------------------------------------------------------------------

  // phase 0 idle, 1 ingest, 2 evaluation; the test ends evaluation
  int  phase;
  bit  enable;
  bit  open_forced;
  bit  open_force_value;
  bit  end_occasion;
  bit  rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
    if (rst_q) begin
      phase <= 0;
      open  <= 1'b0;
    end else begin
      case (phase)
        0: begin
          if (started) begin
            phase <= 1;
          end
        end
        1: begin
          if (done) begin
            phase <= 2;
          end
        end
        default: begin
          if (end_occasion) begin
            phase <= 0;
          end
        end
      endcase
      open <= open_forced ? open_force_value : (phase == 0 && enable);
    end
  end

  // ------------------------------------------------------------------
  // Bank and pulse monitor
  // ------------------------------------------------------------------

  logic [47:0] bank[16][256];
  int          writes[16][256];
  int          started_count;
  int          done_count;
  int          short_count;
  int          long_count;
  int          accept_count;
  int          late_writes;
  int          stall_cycles;
  bit          receiving;
  bit          after_last;
  bit          accept_seen;
  int          first_accept_cycle;
  int          started_cycle;
  int          cycle;

  always @(posedge clk) begin
    cycle++;
    for (int stream = 0; stream < 16; stream++) begin
      if (bank_we[stream]) begin
        bank[stream][bank_waddr] = bank_wdata;
        writes[stream][bank_waddr]++;
        if (done_count > 0) begin
          late_writes++;
        end
      end
    end

    if (started) begin
      started_count++;
      started_cycle = cycle;
    end
    if (done) begin
      done_count++;
    end
    if (err_short) begin
      short_count++;
      rule(done, "err_short comes with done");
    end
    if (err_long) begin
      long_count++;
    end

    // the port must not take a beat between TLAST and the next opening
    if (samp_tvalid && samp_tready) begin
      rule(!after_last, "no beat accepted after TLAST");
      if (!accept_seen) begin
        first_accept_cycle = cycle;
        accept_seen = 1'b1;
      end
      accept_count++;
      receiving = 1'b1;
      if (samp_tlast) begin
        after_last = 1'b1;
        receiving  = 1'b0;
      end
    end else if (samp_tvalid && receiving) begin
      stall_cycles++;
    end

    if (rst_q) begin
      rule(!samp_tready, "samp_tready low in reset");
    end
  end

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  logic [31:0] samples[16][$];
  int          order[$];

  function automatic logic [31:0] random_sample();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0) begin
      return 32'h8000_8000;
    end else if (pick == 1) begin
      return 32'h7fff_7fff;
    end else if (pick == 2) begin
      return 32'h8000_7fff;
    end
    return $urandom();
  endfunction

  // counts[stream] beats per stream, in random order or stream after stream
  function automatic void make_occasion(int counts[16], bit grouped);
    order.delete();
    for (int index = 0; index < 16; index++) begin
      samples[index].delete();
      for (int beat = 0; beat < counts[index]; beat++) begin
        samples[index].push_back(random_sample());
        order.push_back(index);
      end
    end
    if (!grouped) begin
      order.shuffle();
    end
  endfunction

  task automatic clear_monitor();
    for (int stream = 0; stream < 16; stream++) begin
      for (int address = 0; address < 256; address++) begin
        writes[stream][address] = 0;
        bank[stream][address] = 'x;
      end
    end
    started_count = 0;
    done_count    = 0;
    short_count   = 0;
    long_count    = 0;
    accept_count  = 0;
    late_writes   = 0;
    stall_cycles  = 0;
    receiving     = 1'b0;
    after_last    = 1'b0;
    accept_seen   = 1'b0;
  endtask

  // order[] with a gap after a beat in gap_percent cases
  task automatic send_occasion(int gap_percent);
    int next[16];
    int stream;
    for (int index = 0; index < 16; index++) begin
      next[index] = 0;
    end
    for (int beat = 0; beat < order.size(); beat++) begin
      stream = order[beat];
      @(negedge clk);
      samp_tvalid = 1'b1;
      samp_tdest  = 4'(stream);
      samp_tdata  = samples[stream][next[stream]];
      samp_tlast  = beat == order.size() - 1;
      next[stream]++;
      do begin
        @(posedge clk);
      end while (!samp_tready);
      if ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
        samp_tvalid = 1'b0;
        samp_tdata  = $urandom();
        repeat ($urandom_range(0, 3)) @(negedge clk);
      end
    end
    // the front end offers the next occasion at once
    @(negedge clk);
    samp_tlast = 1'b0;
    samp_tdata = $urandom();
    repeat (20) @(negedge clk);
    samp_tvalid = 1'b0;
  endtask

  task automatic wait_done();
    int waited;
    waited = 0;
    while (done_count == 0) begin
      @(posedge clk);
      waited++;
      if (waited > WATCHDOG) begin
        $fatal(1, "ingest_tb: no done within %0d cycles", WATCHDOG);
      end
    end
    @(posedge clk);
  endtask

  task automatic finish_occasion();
    @(negedge clk);
    end_occasion = 1'b1;
    @(negedge clk);
    end_occasion = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Result check
  // ------------------------------------------------------------------

  task automatic check_banks(string name, int counts[16]);
    logic [63:0] word;
    int          bad_words;
    int          bad_writes;
    int          excess;
    bit          short_stream;

    bad_words  = 0;
    bad_writes = 0;
    excess = 0;
    short_stream = 1'b0;
    for (int stream = 0; stream < 16; stream++) begin
      if (counts[stream] < 139) begin
        short_stream = 1'b1;
      end
      if (counts[stream] > 139) begin
        excess += counts[stream] - 139;
      end
      for (int k = 0; k < 256; k++) begin
        if (k < 139) begin
          word = (k < counts[stream]) ? bank_word(int'(root0), int'(root1), k, samples[stream][k]) : '0;
          if (writes[stream][k] != 1) begin
            bad_writes++;
          end
          if (bank[stream][k] !== word[47:0]) begin
            bad_words++;
            if (bad_words <= 4) begin
              $display("  %s: stream %0d k %0d got %h want %h", name, stream, k, bank[stream][k], word[47:0]);
            end
          end
        end else if (writes[stream][k] != 0) begin
          bad_writes++;
        end
      end
    end

    check(bad_words == 0, $sformatf("%s: %0d bank words differ from the formulas", name, bad_words));
    check(bad_writes == 0, $sformatf("%s: %0d words not written exactly once", name, bad_writes));
    check(started_count == 1, $sformatf("%s: one started pulse, saw %0d", name, started_count));
    check(started_cycle == first_accept_cycle + 1, $sformatf("%s: started follows the first beat", name));
    check(done_count == 1, $sformatf("%s: one done pulse, saw %0d", name, done_count));
    check(short_count == int'(short_stream), $sformatf("%s: err_short pulses %0d", name, short_count));
    check(long_count == excess, $sformatf("%s: err_long pulses %0d, want %0d", name, long_count, excess));
    check(late_writes == 0, $sformatf("%s: %0d writes after done", name, late_writes));
  endtask

  // one occasion: counts per stream, grouped or random order, gaps
  task automatic run_occasion(string name, int counts[16], bit grouped, int gap_percent);
    clear_monitor();
    make_occasion(counts, grouped);
    send_occasion(gap_percent);
    wait_done();
    check_banks(name, counts);
    if (gap_percent == 0) begin
      check(stall_cycles == 0, $sformatf("%s: %0d cycles without acceptance at full rate", name, stall_cycles));
    end
    finish_occasion();
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  int counts[16];
  int waited;

  initial begin
    rst              = 1'b1;
    scan_en          = 1'b0;
    samp_tvalid      = 1'b0;
    samp_tlast       = 1'b0;
    samp_tdata       = '0;
    samp_tdest       = '0;
    enable           = 1'b0;
    open_forced      = 1'b0;
    open_force_value = 1'b0;
    end_occasion     = 1'b0;
    root0            = 8'd25;
    root1            = 8'd34;
    clear_monitor();

    repeat (5) @(negedge clk);
    rst = 1'b0;

    // closed until enabled
    samp_tvalid = 1'b1;
    repeat (20) @(posedge clk);
    check(accept_count == 0, "port stays closed while open is low");
    samp_tvalid = 1'b0;
    @(negedge clk);
    enable = 1'b1;

    // full occasion at full rate, random interleave
    foreach (counts[stream]) counts[stream] = 139;
    run_occasion("full rate", counts, 1'b0, 0);

    // stream after stream, so every beat follows one of its own stream
    root0 = 8'd1;
    root1 = 8'd138;
    run_occasion("back to back", counts, 1'b1, 0);

    // gaps in the stream, roots of 139 and more
    root0 = 8'd200;
    root1 = 8'd255;
    run_occasion("gaps", counts, 1'b0, 30);

    // every root value, two an occasion
    for (int pair = 0; pair < 128; pair++) begin
      root0 = 8'(2 * pair);
      root1 = 8'(2 * pair + 1);
      run_occasion($sformatf("roots %0d and %0d", root0, root1), counts, 1'b0, 0);
    end

    // short streams and one without a beat
    root0 = 8'd0;
    root1 = 8'd77;
    foreach (counts[stream]) counts[stream] = $urandom_range(100, 139);
    counts[3] = 0;
    counts[9] = 1;
    run_occasion("short", counts, 1'b0, 10);

    // long streams, beats past the 139th dropped
    root0 = 8'd129;
    root1 = 8'd5;
    foreach (counts[stream]) counts[stream] = 139;
    counts[0]  = 150;
    counts[7]  = 141;
    counts[15] = 140;
    run_occasion("long", counts, 1'b0, 0);

    // short and long together, grouped so excess beats come back to back
    foreach (counts[stream]) counts[stream] = $urandom_range(120, 160);
    run_occasion("short and long", counts, 1'b1, 5);

    // an occasion of one beat, which carries TLAST
    foreach (counts[stream]) counts[stream] = 0;
    counts[6] = 1;
    run_occasion("single beat", counts, 1'b0, 0);

    // Open held high past done: the port must wait for it to fall and rise.
    foreach (counts[stream]) counts[stream] = 139;
    clear_monitor();
    make_occasion(counts, 1'b0);
    open_force_value = 1'b1;
    open_forced      = 1'b1;
    send_occasion(0);
    wait_done();
    check_banks("open held", counts);
    samp_tvalid = 1'b1;
    samp_tdata  = '0;
    samp_tdest  = '0;
    repeat (30) @(posedge clk);
    check(!samp_tready, "port stays closed while open stays high after done");
    @(negedge clk);
    samp_tvalid      = 1'b0;
    open_force_value = 1'b0;
    repeat (3) @(negedge clk);
    open_force_value = 1'b1;
    repeat (3) @(posedge clk);
    check(samp_tready, "port opens after open falls and rises");
    @(negedge clk);
    open_forced = 1'b0;
    finish_occasion();
    repeat (3) @(negedge clk);

    // reset in mid-occasion, then a beat offered from the first cycle
    clear_monitor();
    make_occasion(counts, 1'b0);
    fork
      begin
        send_occasion(0);
      end
      begin
        repeat (700) @(posedge clk);
      end
    join_any
    disable fork;
    @(negedge clk);
    rst = 1'b1;
    repeat (6) @(negedge clk);
    rst = 1'b0;
    samp_tvalid = 1'b0;
    samp_tlast  = 1'b0;
    check(!samp_tready, "samp_tready low as reset ends");
    clear_monitor();
    make_occasion(counts, 1'b0);
    send_occasion(0);
    wait_done();
    check_banks("after reset", counts);
    finish_occasion();

    repeat (10) @(negedge clk);
    check(faults == 0, $sformatf("%0d cycle rules broken", faults));
    $display("ingest_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $fatal(1, "ingest_tb: FAILED");
    end
    $finish;
  end

  initial begin
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      if (waited > 2000000) begin
        $fatal(1, "ingest_tb: time-out");
      end
    end
  end

endmodule
