// ----------------------------------------------------------------------
// combine_tb.sv   Unit testbench of the combine
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module combine_tb;

  parameter int LANES  = 4;
  parameter int ROUNDS = 24;

  // ------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------

  logic                   clk         = 1'b0;
  logic                   rst         = 1'b1;
  logic                   scan_en     = 1'b0;
  logic [LANES-1:0]       dump_valid  = '0;
  logic [LANES-1:0]       dump_lo     = '0;
  logic [LANES-1:0]       dump_last   = '0;
  logic [LANES-1:0][3:0]  dump_stream = '0;
  logic [LANES-1:0][19:0] dump_tag    = '0;
  logic [LANES-1:0][35:0] dump_re     = '0;
  logic [LANES-1:0][35:0] dump_im     = '0;
  logic [4:0]             window      = '0;
  logic [2:0]             snap_lane   = '0;
  logic [3:0]             snap_stream = '0;
  logic [71:0]            snapshot;
  logic                   overflow;
  logic                   jr_valid;
  logic                   jr_split;
  logic [19:0]            jr_tag;
  logic [28:0]            jr_re;
  logic [28:0]            jr_im;

  combine #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .dump_valid  (dump_valid),
    .dump_lo     (dump_lo),
    .dump_last   (dump_last),
    .dump_stream (dump_stream),
    .dump_tag    (dump_tag),
    .dump_re     (dump_re),
    .dump_im     (dump_im),
    .window      (window),
    .snap_lane   (snap_lane),
    .snap_stream (snap_stream),
    .snapshot    (snapshot),
    .overflow    (overflow),
    .jr_valid    (jr_valid),
    .jr_split    (jr_split),
    .jr_tag      (jr_tag),
    .jr_re       (jr_re),
    .jr_im       (jr_im)
  );

  always #0.5 clk = ~clk;

  // ------------------------------------------------------------------
  // Reference model
  // ------------------------------------------------------------------

  typedef struct {
    bit        split;
    bit [19:0] tag;
    longint    re;
    longint    im;
  } result_t;

  result_t   expected[$];
  longint    power[LANES];
  longint    cross_re[LANES];
  longint    cross_im[LANES];
  longint    lower_re[LANES];
  longint    lower_im[LANES];
  bit        fresh[LANES];
  bit [71:0] snapshot_model    = '0;
  int        overflow_expected = 0;
  int        overflow_seen     = 0;
  int        errors            = 0;
  int        results_checked   = 0;
  int        snapshots_checked = 0;
  int        snapshot_loads    = 0;
  int        dumps_sent        = 0;
  bit        quiet             = 1'b0;
  bit        ignore            = 1'b0;

  function automatic longint windowed(bit [35:0] value, int shift);
    longint shifted;
    shifted = longint'($signed(value)) >>> shift;
    return longint'($signed(shifted[11:0]));
  endfunction

  function automatic bit outside(bit [35:0] value, int shift);
    longint shifted;
    shifted = longint'($signed(value)) >>> (shift + 11);
    return shifted != 0 && shifted != -1;
  endfunction

  function automatic bit [35:0] draw_value(int shift);
    longint level;
    longint low;
    longint value;
    int     kind;
    kind = $urandom_range(0, 9);
    case (kind)
      0, 1, 2, 3: level = longint'($urandom_range(0, 4095)) - 2048;
      4:          level = longint'($urandom_range(0, 3)) == 0 ? 2047 : -2048;
      5:          level = longint'($urandom_range(0, 1)) == 0 ? 2048 : -2049;
      6:          level = (longint'($urandom_range(0, 1)) * 2 - 1) * (longint'(1) << $urandom_range(11, 24));
      7:          return 36'({$urandom(), $urandom()});
      default:    level = longint'($urandom_range(0, 200)) - 100;
    endcase
    low   = shift == 0 ? 0 : longint'({$urandom(), $urandom()}) & ((longint'(1) << shift) - 1);
    value = (level <<< shift) + low;
    return value[35:0];
  endfunction

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------

  int        kind[LANES];
  bit [19:0] tag[LANES];

  task automatic send(input bit lower_half, input int slot, input bit last_slot);
    int shift;
    shift = int'(window);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      bit        active;
      bit [35:0] value_re;
      bit [35:0] value_im;
      longint    t_re;
      longint    t_im;
      active = lower_half ? kind[lane] == 2 : kind[lane] != 0;
      dump_valid[lane]  = active;
      dump_lo[lane]     = lower_half;
      dump_last[lane]   = last_slot && !lower_half;
      dump_stream[lane] = 4'((slot + lane) % 16);
      dump_tag[lane]    = tag[lane];
      value_re = draw_value(shift);
      value_im = draw_value(shift);
      dump_re[lane] = value_re;
      dump_im[lane] = value_im;
      if (active) begin
        dumps_sent++;
        t_re = windowed(value_re, shift);
        t_im = windowed(value_im, shift);
        if (outside(value_re, shift) || outside(value_im, shift)) begin
          overflow_expected++;
        end
        if (snap_lane == 3'(lane) && dump_stream[lane] == snap_stream) begin
          snapshot_model = {value_im, value_re};
          snapshot_loads++;
        end
        if (fresh[lane]) begin
          power[lane]    = 0;
          cross_re[lane] = 0;
          cross_im[lane] = 0;
          fresh[lane]    = 1'b0;
        end
        if (kind[lane] == 1) begin
          power[lane] += t_re * t_re + t_im * t_im;
        end else if (lower_half) begin
          lower_re[lane] = t_re;
          lower_im[lane] = t_im;
        end else begin
          cross_re[lane] += t_re * lower_re[lane] + t_im * lower_im[lane];
          cross_im[lane] += t_im * lower_re[lane] - t_re * lower_im[lane];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (dump_valid[lane] && dump_last[lane]) begin
        result_t result;
        result.split = kind[lane] == 2;
        result.tag   = tag[lane];
        result.re    = kind[lane] == 2 ? cross_re[lane] : power[lane];
        result.im    = kind[lane] == 2 ? cross_im[lane] : 0;
        expected.push_back(result);
        fresh[lane] = 1'b1;
      end
    end
    @(negedge clk);
    dump_valid = '0;
    dump_re    = {LANES{36'hBAD_BAD_BAD}};
    dump_im    = {LANES{36'hBAD_BAD_BAD}};
  endtask

  // Dumps of one lane come 69 cycles apart at the closest.
  task automatic gap();
    repeat ($urandom_range(67, 72)) @(negedge clk);
    if (snapshot !== snapshot_model) begin
      $error("snapshot %h, expected %h", snapshot, snapshot_model);
      errors++;
    end
    snapshots_checked++;
    if (overflow_seen != overflow_expected) begin
      $error("overflow pulses %0d, expected %0d", overflow_seen, overflow_expected);
      errors++;
      overflow_seen = overflow_expected;
    end
  endtask

  task automatic round(input bit cut);
    int shift_choice;
    int cut_slot;
    shift_choice = $urandom_range(0, 9);
    window      = shift_choice < 2 ? 5'($urandom_range(25, 31)) : 5'($urandom_range(0, 24));
    snap_lane   = 3'($urandom_range(0, 7));
    snap_stream = 4'($urandom_range(0, 15));
    for (int lane = 0; lane < LANES; lane++) begin
      int draw;
      draw = $urandom_range(0, 9);
      kind[lane] = draw == 0 ? 0 : (draw < 6 ? 1 : 2);
      tag[lane]  = 20'($urandom());
    end
    cut_slot = cut ? $urandom_range(0, 15) : 16;
    for (int slot = 0; slot < 16; slot++) begin
      if (slot == cut_slot) begin
        send(1'b0, slot, 1'b0);
        return;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (kind[lane] == 2) begin
          send(1'b1, slot, slot == 15);
          gap();
          break;
        end
      end
      send(1'b0, slot, slot == 15);
      gap();
    end
  endtask

  // ------------------------------------------------------------------
  // Result and pulse checks
  // ------------------------------------------------------------------

  logic overflow_before = 1'b0;

  always @(posedge clk) begin
    overflow_before <= overflow;
    if (!quiet && !ignore && overflow) begin
      overflow_seen++;
    end
    if (!quiet && !ignore && overflow && overflow_before) begin
      $error("overflow high for two cycles");
      errors++;
    end
    if (quiet && (jr_valid || overflow)) begin
      $error("output pulse during or right after reset");
      errors++;
    end
    if (!quiet && !ignore && jr_valid) begin
      if (expected.size() == 0) begin
        $error("unexpected job result, tag %h", jr_tag);
        errors++;
      end else begin
        result_t result;
        result = expected.pop_front();
        results_checked++;
        if (jr_split !== result.split || jr_tag !== result.tag ||
            jr_re !== 29'(result.re) || jr_im !== 29'(result.im)) begin
          $error("job result split %0d tag %h re %0d im %0d, expected split %0d tag %h re %0d im %0d",
                 jr_split, jr_tag, $signed(jr_re), $signed(jr_im),
                 result.split, result.tag, result.re, result.im);
          errors++;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Pulses already on their way when reset is asserted are dropped, and
  // from the third cycle of reset on every pulse is an error.
  task automatic reset_all(input int cycles);
    @(negedge clk);
    ignore = 1'b1;
    rst    = 1'b1;
    repeat (2) @(negedge clk);
    ignore = 1'b0;
    quiet  = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    expected.delete();
    snapshot_model    = '0;
    overflow_expected = 0;
    overflow_seen     = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      fresh[lane] = 1'b1;
    end
    if (snapshot !== '0) begin
      $error("snapshot not cleared by reset");
      errors++;
    end
    quiet = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    reset_all(4);
    for (int count = 0; count < ROUNDS; count++) begin
      round(1'b0);
    end

    // reset in mid-round, then carry on
    round(1'b1);
    repeat ($urandom_range(0, 20)) @(negedge clk);
    reset_all(3);
    for (int count = 0; count < ROUNDS / 4; count++) begin
      round(1'b0);
    end

    repeat (80) @(negedge clk);
    if (expected.size() != 0) begin
      $error("%0d job results missing", expected.size());
      errors++;
    end
    if (results_checked == 0 || snapshot_loads == 0 || overflow_expected == 0) begin
      $error("weak run: %0d results, %0d snapshot loads, %0d overflows",
             results_checked, snapshot_loads, overflow_expected);
      errors++;
    end
    $display("combine_tb LANES=%0d seed=%0d: %0d dumps, %0d job results, %0d snapshot checks (%0d loads), %0d overflows after the last reset",
             LANES, seed, dumps_sent, results_checked, snapshots_checked, snapshot_loads, overflow_seen);
    if (errors != 0) begin
      $fatal(1, "combine_tb FAIL: %0d errors", errors);
    end
    $display("combine_tb PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "combine_tb FAIL: time-out");
  end

endmodule
