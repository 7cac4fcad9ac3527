// ----------------------------------------------------------------------
// combine.sv   Dump window, products and sums over streams
// ----------------------------------------------------------------------

module combine #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       dump_valid,
  input  logic [LANES-1:0]       dump_lo,
  input  logic [LANES-1:0]       dump_last,
  input  logic [LANES-1:0][3:0]  dump_stream,
  input  logic [LANES-1:0][19:0] dump_tag,
  input  logic [LANES-1:0][35:0] dump_re,
  input  logic [LANES-1:0][35:0] dump_im,

  input  logic [4:0]             window,
  input  logic [2:0]             snap_lane,
  input  logic [3:0]             snap_stream,
  output logic [71:0]            snapshot,
  output logic                   overflow,

  output logic                   jr_valid,
  output logic                   jr_split,
  output logic [19:0]            jr_tag,
  output logic [28:0]            jr_re,
  output logic [28:0]            jr_im
);

  // ------------------------------------------------------------------
  // Step codes
  // ------------------------------------------------------------------

  localparam logic [2:0] STEP_SQUARE   = 3'd0;
  localparam logic [2:0] STEP_LOWER_RE = 3'd1;
  localparam logic [2:0] STEP_LOWER_IM = 3'd2;

  // upper half U times stored lower half L
  localparam logic [2:0] STEP_CROSS_RR = 3'd4;
  localparam logic [2:0] STEP_CROSS_II = 3'd5;
  localparam logic [2:0] STEP_CROSS_IR = 3'd6;
  localparam logic [2:0] STEP_CROSS_RI = 3'd7;

  // ------------------------------------------------------------------
  // Reset copy and clock gate
  // ------------------------------------------------------------------

  logic rst_q;
  logic busy;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Dump buffer
  // ------------------------------------------------------------------

  logic [LANES-1:0]        entry_valid;
  logic [LANES-1:0]        entry_new;
  logic [LANES-1:0]        entry_done;
  logic [LANES-1:0]        lower_seen;
  logic [LANES-1:0]        entry_lo;
  logic [LANES-1:0]        entry_upper;
  logic [LANES-1:0]        entry_last;
  logic [LANES-1:0][3:0]   entry_stream;
  logic [LANES-1:0][19:0]  entry_tag;
  logic [LANES-1:0][35:0]  entry_re;
  logic [LANES-1:0][35:0]  entry_im;

  // A non-lower dump is an upper half when the same lane dumped a lower
  // half earlier in the slot, because the dump carries no job kind.
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (dump_valid[lane]) begin
        entry_lo[lane]     <= dump_lo[lane];
        entry_upper[lane]  <= lower_seen[lane] && !dump_lo[lane];
        entry_last[lane]   <= dump_last[lane] && !dump_lo[lane];
        entry_stream[lane] <= dump_stream[lane];
        entry_tag[lane]    <= dump_tag[lane];
        entry_re[lane]     <= dump_re[lane];
        entry_im[lane]     <= dump_im[lane];
      end
    end
  end

  // valid bits
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      entry_valid <= '0;
      entry_new   <= '0;
      lower_seen  <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_done) | dump_valid;
      entry_new   <= dump_valid;
      lower_seen  <= (lower_seen & ~dump_valid) | (dump_valid & dump_lo);
    end
  end

  // ------------------------------------------------------------------
  // Snapshot
  // ------------------------------------------------------------------

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      snapshot <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (entry_new[lane] && snap_lane == 3'(lane) && entry_stream[lane] == snap_stream) begin
          snapshot <= {entry_im[lane], entry_re[lane]};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic [LANES-1:0] entry_first;
  logic             item_lo;
  logic             item_upper;
  logic             item_last;
  logic [35:0]      item_re;
  logic [35:0]      item_im;
  logic [1:0]       step;
  logic             step_final;
  logic [2:0]       step_code;

  // lowest waiting lane
  assign entry_first = entry_valid & (~entry_valid + 1'b1);

  always_comb begin
    item_lo    = 1'b0;
    item_upper = 1'b0;
    item_last  = 1'b0;
    item_re    = '0;
    item_im    = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (entry_first[lane]) begin
        item_lo    = entry_lo[lane];
        item_upper = entry_upper[lane];
        item_last  = entry_last[lane];
        item_re    = entry_re[lane];
        item_im    = entry_im[lane];
      end
    end
  end

  always_comb begin
    if (item_upper) begin
      case (step)
        2'd0:    step_code = STEP_CROSS_RR;
        2'd1:    step_code = STEP_CROSS_II;
        2'd2:    step_code = STEP_CROSS_IR;
        default: step_code = STEP_CROSS_RI;
      endcase
    end else if (item_lo) begin
      step_code = step[0] ? STEP_LOWER_IM : STEP_LOWER_RE;
    end else begin
      step_code = STEP_SQUARE;
    end
  end

  assign step_final = item_upper ? (step == 2'd3) : (step == 2'd1);
  assign entry_done = step_final ? entry_first : '0;

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      step <= '0;
    end else if (|entry_valid) begin
      step <= step_final ? 2'd0 : step + 2'd1;
    end
  end

  // ------------------------------------------------------------------
  // Half register
  // ------------------------------------------------------------------

  logic             half_valid;
  logic [2:0]       half_code;
  logic [LANES-1:0] half_lane;
  logic             half_last;
  logic             half_window;
  logic             half_im;
  logic [35:0]      half;

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= |entry_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_code   <= step_code;
    half_lane   <= entry_first;
    half_last   <= step_final && item_last;
    half_window <= !step[1];
    half_im     <= step[0];
    if (!step[1]) begin
      half <= step[0] ? item_im : item_re;
    end
  end

  // ------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------

  logic [4:0]         window_q;
  logic signed [35:0] shifted;
  logic [24:0]        above;
  logic               outside;
  logic               overflow_re;
  logic               truncated_valid;
  logic [2:0]         truncated_code;
  logic [LANES-1:0]   truncated_lane;
  logic               truncated_last;
  logic signed [11:0] truncated;

  // WINDOW is written only between occasions. A local copy on the free
  // clock keeps the ring's wire out of the shift, one cycle after a write.
  always_ff @(posedge clk) begin
    window_q <= window;
  end

  assign shifted = $signed(half) >>> window_q;
  assign above   = shifted[35:11];
  assign outside = !(&above) && (|above);

  // The rounding and saturation change replaces the logic from half to
  // truncated, so nothing else may share that cone.
  always_ff @(posedge gated_clk) begin
    truncated      <= shifted[11:0];
    truncated_code <= half_code;
    truncated_lane <= half_lane;
    truncated_last <= half_last;
    if (half_valid && half_window && !half_im) begin
      overflow_re <= outside;
    end
  end

  // one pulse for each dump, on its imaginary half
  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      truncated_valid <= 1'b0;
      overflow        <= 1'b0;
    end else begin
      truncated_valid <= half_valid;
      overflow        <= half_valid && half_window && half_im && (overflow_re || outside);
    end
  end

  // ------------------------------------------------------------------
  // Operands
  // ------------------------------------------------------------------

  logic [LANES-1:0][11:0] lower_re;
  logic [LANES-1:0][11:0] lower_im;
  logic signed [11:0]     lower_re_pick;
  logic signed [11:0]     lower_im_pick;
  logic signed [11:0]     upper_re;
  logic signed [11:0]     upper_im;
  logic signed [11:0]     operand_a_next;
  logic signed [11:0]     operand_b_next;
  logic                   product_valid;
  logic                   product_im;
  logic                   product_subtract;
  logic [LANES-1:0]       product_lane;
  logic                   product_last;
  logic signed [11:0]     operand_a;
  logic signed [11:0]     operand_b;

  always_comb begin
    lower_re_pick = '0;
    lower_im_pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (truncated_lane[lane]) begin
        lower_re_pick = lower_re[lane];
        lower_im_pick = lower_im[lane];
      end
    end
  end

  always_comb begin
    operand_a_next = truncated;
    operand_b_next = truncated;
    case (truncated_code)
      STEP_CROSS_RR: begin
        operand_b_next = lower_re_pick;
      end
      STEP_CROSS_II: begin
        operand_b_next = lower_im_pick;
      end
      STEP_CROSS_IR: begin
        operand_a_next = upper_im;
        operand_b_next = lower_re_pick;
      end
      STEP_CROSS_RI: begin
        operand_a_next = upper_re;
        operand_b_next = lower_im_pick;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (truncated_valid && truncated_lane[lane] && truncated_code == STEP_LOWER_RE) begin
        lower_re[lane] <= truncated;
      end
      if (truncated_valid && truncated_lane[lane] && truncated_code == STEP_LOWER_IM) begin
        lower_im[lane] <= truncated;
      end
    end
    if (truncated_valid && truncated_code == STEP_CROSS_RR) begin
      upper_re <= truncated;
    end
    if (truncated_valid && truncated_code == STEP_CROSS_II) begin
      upper_im <= truncated;
    end
    operand_a        <= operand_a_next;
    operand_b        <= operand_b_next;
    product_im       <= truncated_code == STEP_CROSS_IR || truncated_code == STEP_CROSS_RI;
    product_subtract <= truncated_code == STEP_CROSS_RI;
    product_lane     <= truncated_lane;
    product_last     <= truncated_last;
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= truncated_valid && truncated_code != STEP_LOWER_RE && truncated_code != STEP_LOWER_IM;
    end
  end

  // ------------------------------------------------------------------
  // Multiplier
  // ------------------------------------------------------------------

  logic               sum_valid;
  logic               sum_im;
  logic               sum_subtract;
  logic [LANES-1:0]   sum_lane;
  logic               sum_last;
  logic signed [23:0] product;

  always_ff @(posedge gated_clk) begin
    product      <= operand_a * operand_b;
    sum_im       <= product_im;
    sum_subtract <= product_subtract;
    sum_lane     <= product_lane;
    sum_last     <= product_last;
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  // ------------------------------------------------------------------
  // Sums over streams
  // ------------------------------------------------------------------

  logic [LANES-1:0][28:0] total_re;
  logic [LANES-1:0][28:0] total_im;
  logic [LANES-1:0]       fresh;
  logic [LANES-1:0]       pending;
  logic [LANES-1:0]       emit_lane;
  logic [LANES-1:0]       sum_write;
  logic signed [28:0]     base;
  logic signed [28:0]     addend;
  logic signed [28:0]     total;

  // The first product of a job adds to zero instead of the old sum, which
  // saves a clear of the sums after each result.
  always_comb begin
    base = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_lane[lane] && !fresh[lane]) begin
        base = sum_im ? total_im[lane] : total_re[lane];
      end
    end
  end

  assign addend    = {{5{product[23]}}, product};
  assign total     = sum_subtract ? base - addend : base + addend;
  assign sum_write = sum_valid ? sum_lane : '0;

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (sum_write[lane] && sum_im) begin
        total_im[lane] <= total;
      end
      if (sum_write[lane] && !sum_im) begin
        total_re[lane] <= total;
      end
      if (sum_write[lane] && !sum_im && fresh[lane]) begin
        total_im[lane] <= '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Job results
  // ------------------------------------------------------------------

  assign emit_lane = pending & (~pending + 1'b1);

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      fresh    <= '1;
      pending  <= '0;
      jr_valid <= 1'b0;
    end else begin
      fresh    <= (fresh & ~sum_write) | emit_lane;
      pending  <= (pending | (sum_last ? sum_write : '0)) & ~emit_lane;
      jr_valid <= |pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (emit_lane[lane]) begin
        jr_split <= entry_upper[lane];
        jr_tag   <= entry_tag[lane];
        jr_re    <= total_re[lane];
        jr_im    <= total_im[lane];
      end
    end
  end

  // ------------------------------------------------------------------
  // Clock enable
  // ------------------------------------------------------------------

  assign busy = rst_q
              | (|dump_valid)
              | (|entry_valid)
              | (|entry_new)
              | half_valid
              | truncated_valid
              | product_valid
              | sum_valid
              | (|pending)
              | jr_valid
              | overflow;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // The checks start after the first reset, because a random start state
  // need not meet them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  // A lane must not dump again before its previous dump is summed and sent.
  always_ff @(posedge clk) begin
    if (!rst_q && checks_armed) begin
      assert ((dump_valid & (entry_valid | pending)) == '0);
    end
  end

endmodule
