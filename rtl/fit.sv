// ----------------------------------------------------------------------
// fit.sv   Peak search, parabolic fit, slope and result beat
// ----------------------------------------------------------------------

module fit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        jr_valid,
  input  logic        jr_split,
  input  logic [19:0] jr_tag,
  input  logic [28:0] jr_re,
  input  logic [28:0] jr_im,

  output logic        peak_valid,
  output logic [4:0]  peak_cand,
  output logic [4:0]  peak_m,

  input  logic [5:0]  accepted_count,
  input  logic        closing_seen,
  output logic        result_full,
  output logic        occasion_end,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready
);

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam logic [4:0]         M_FIRST       = 5'b11000;
  localparam logic [4:0]         M_LAST        = 5'b01000;
  localparam logic signed [12:0] ADVANCE_MOD   = 13'sd2224;

  localparam logic [1:0]         CORDIC_IDLE   = 2'd0;
  localparam logic [1:0]         CORDIC_RUN    = 2'd1;
  localparam logic [1:0]         CORDIC_FINISH = 2'd2;
  localparam logic [1:0]         CORDIC_DONE   = 2'd3;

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
  // Peak search
  // ------------------------------------------------------------------

  logic        zoom_valid;
  logic        split_valid;
  logic [4:0]  result_m;
  logic [27:0] result_power;
  logic        zoom_first;
  logic        better;

  logic [27:0] best_power;
  logic [4:0]  best_m;
  logic [27:0] before_power;
  logic [27:0] after_power;
  logic [27:0] previous_power;
  logic        after_due;
  logic        peak_due;
  logic [4:0]  candidate_index;
  logic        candidate_root;
  logic        candidate_priority;
  logic [7:0]  candidate_bin;
  logic [7:0]  candidate_bin_mod;

  assign zoom_valid   = jr_valid && !jr_split;
  assign split_valid  = jr_valid && jr_split;
  assign result_m     = jr_tag[9:5];
  assign result_power = jr_re[27:0];
  assign zoom_first   = result_m == M_FIRST;
  assign better       = result_power > best_power;

  // A tie keeps the earlier offset, which is the lower one.
  always_ff @(posedge gated_clk) begin
    if (zoom_valid) begin
      previous_power <= result_power;
    end
    if (zoom_valid && (zoom_first || better)) begin
      best_power   <= result_power;
      best_m       <= result_m;
      before_power <= previous_power;
    end
    if (zoom_valid && !zoom_first && !better && after_due) begin
      after_power <= result_power;
    end
    if (zoom_valid && zoom_first) begin
      candidate_index    <= jr_tag[4:0];
      candidate_root     <= jr_tag[18];
      candidate_priority <= jr_tag[19];
      candidate_bin      <= jr_tag[17:10];
      candidate_bin_mod  <= jr_tag[17:10] >= 8'd139 ? jr_tag[17:10] - 8'd139 : jr_tag[17:10];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      after_due <= 1'b0;
      peak_due  <= 1'b0;
    end else begin
      if (zoom_valid) begin
        after_due <= zoom_first || better;
      end
      peak_due <= zoom_valid && result_m == M_LAST;
    end
  end

  // ------------------------------------------------------------------
  // Parabolic correction
  // ------------------------------------------------------------------

  logic signed [31:0] curvature_next;
  logic signed [31:0] balance_next;
  logic signed [12:0] base_next;
  logic signed [31:0] curvature;
  logic signed [31:0] balance;
  logic               at_edge;
  logic               correction_valid;
  logic signed [31:0] rise;
  logic signed [31:0] fall;
  logic signed [1:0]  fine_next;

  assign curvature_next = $signed({3'b0, best_power, 1'b0})
                        - $signed({4'b0, before_power})
                        - $signed({4'b0, after_power});
  assign balance_next   = $signed({3'b0, after_power, 1'b0}) - $signed({3'b0, before_power, 1'b0});
  assign base_next      = $signed({1'b0, candidate_bin_mod, 4'b0}) + $signed({{7{best_m[4]}}, best_m, 1'b0});

  always_ff @(posedge gated_clk) begin
    if (peak_due) begin
      curvature <= curvature_next;
      balance   <= balance_next;
      at_edge   <= best_m == M_FIRST || best_m == M_LAST;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= peak_due;
    end
  end

  assign rise = balance - curvature;
  assign fall = balance + curvature;

  always_comb begin
    if (at_edge || curvature <= 0) begin
      fine_next = 2'sd0;
    end else if (rise >= 0) begin
      fine_next = 2'sd1;
    end else if (fall <= 0) begin
      fine_next = -2'sd1;
    end else begin
      fine_next = 2'sd0;
    end
  end

  // ------------------------------------------------------------------
  // Candidate waiting for its split-band result
  // ------------------------------------------------------------------

  logic               pending_valid;
  logic [4:0]         pending_m;
  logic [15:0]        pending_power;
  logic [4:0]         pending_index;
  logic               pending_root;
  logic               pending_priority;
  logic [7:0]         pending_bin;
  logic signed [12:0] pending_base;
  logic signed [1:0]  pending_fine;

  always_ff @(posedge gated_clk) begin
    if (peak_due) begin
      pending_m        <= best_m;
      pending_power    <= best_power[27:12];
      pending_index    <= candidate_index;
      pending_root     <= candidate_root;
      pending_priority <= candidate_priority;
      pending_bin      <= candidate_bin;
      pending_base     <= base_next;
    end
    if (correction_valid) begin
      pending_fine <= fine_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      pending_valid <= 1'b0;
    end else if (correction_valid) begin
      pending_valid <= 1'b1;
    end else if (split_valid) begin
      pending_valid <= 1'b0;
    end
  end

  assign peak_valid = correction_valid;
  assign peak_cand  = pending_index;
  assign peak_m     = pending_m;

  // ------------------------------------------------------------------
  // CORDIC
  // ------------------------------------------------------------------

  logic [1:0]         state;
  logic [3:0]         iteration;
  logic               negative;
  logic signed [30:0] x_load;
  logic signed [30:0] y_load;
  logic signed [30:0] x;
  logic signed [30:0] y;
  logic signed [16:0] z;
  logic signed [30:0] x_step;
  logic signed [30:0] y_step;
  logic signed [16:0] angle;
  logic signed [12:0] advance;
  logic [4:0]         beat_m;
  logic [15:0]        beat_power;
  logic [4:0]         beat_index;
  logic               beat_root;
  logic               beat_priority;
  logic [7:0]         beat_bin;
  logic signed [1:0]  beat_fine;
  logic               load_beat;

  assign negative = jr_re[28];
  assign x_load   = negative ? -$signed({{2{jr_re[28]}}, jr_re}) : $signed({{2{jr_re[28]}}, jr_re});
  assign y_load   = negative ? -$signed({{2{jr_im[28]}}, jr_im}) : $signed({{2{jr_im[28]}}, jr_im});
  assign x_step   = x >>> iteration;
  assign y_step   = y >>> iteration;

  // atan(2^-i) in 1/65,536 of a turn
  always_comb begin
    case (iteration)
      4'd0:    angle = 17'sd8192;
      4'd1:    angle = 17'sd4836;
      4'd2:    angle = 17'sd2555;
      4'd3:    angle = 17'sd1297;
      4'd4:    angle = 17'sd651;
      4'd5:    angle = 17'sd326;
      4'd6:    angle = 17'sd163;
      4'd7:    angle = 17'sd81;
      4'd8:    angle = 17'sd41;
      4'd9:    angle = 17'sd20;
      4'd10:   angle = 17'sd10;
      4'd11:   angle = 17'sd5;
      4'd12:   angle = 17'sd3;
      4'd13:   angle = 17'sd1;
      default: angle = 17'sd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (state == CORDIC_IDLE && split_valid) begin
      x             <= x_load;
      y             <= y_load;
      z             <= negative ? 17'sd32768 : 17'sd0;
      advance       <= pending_base + {{11{pending_fine[1]}}, pending_fine};
      beat_m        <= pending_m;
      beat_power    <= pending_power;
      beat_index    <= pending_index;
      beat_root     <= pending_root;
      beat_priority <= pending_priority;
      beat_bin      <= pending_bin;
      beat_fine     <= pending_fine;
    end
    if (state == CORDIC_RUN && !y[30]) begin
      x <= x + y_step;
      y <= y - x_step;
      z <= z + angle;
    end
    if (state == CORDIC_RUN && y[30]) begin
      x <= x - y_step;
      y <= y + x_step;
      z <= z - angle;
    end
    if (state == CORDIC_RUN && iteration == 4'd0 && advance < 0) begin
      advance <= advance + ADVANCE_MOD;
    end
    if (state == CORDIC_RUN && iteration == 4'd0 && advance >= ADVANCE_MOD) begin
      advance <= advance - ADVANCE_MOD;
    end
    if (state == CORDIC_FINISH) begin
      z <= (z + 17'sd8) >>> 4;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      state     <= CORDIC_IDLE;
      iteration <= '0;
    end else begin
      case (state)
        CORDIC_IDLE: begin
          iteration <= '0;
          if (split_valid) begin
            state <= CORDIC_RUN;
          end
        end
        CORDIC_RUN: begin
          iteration <= iteration + 4'd1;
          if (iteration == 4'd13) begin
            state <= CORDIC_FINISH;
          end
        end
        CORDIC_FINISH: begin
          state <= CORDIC_DONE;
        end
        default: begin
          if (load_beat) begin
            state <= CORDIC_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------

  logic [63:0] beat;
  logic [63:0] empty_beat;
  logic [63:0] result_data;
  logic        result_valid;
  logic        result_last;
  logic [5:0]  loaded_count;
  logic        closing_used;
  logic        closing_valid;
  logic        completes;
  logic        empty_due;
  logic        can_take;
  logic        load_empty;
  logic        accept;

  assign beat = {beat_power,
                 1'b0,
                 beat_fine,
                 beat_m,
                 beat_bin,
                 1'b0,
                 beat_priority,
                 beat_root,
                 beat_index,
                 z[11:0],
                 advance[11:0]};

  assign empty_beat = 64'h0000_0000_8000_0000;

  // closing_seen still belongs to the ended occasion while occasion_end is
  // high. It is ignored until seen low, to avoid a second empty beat.
  assign closing_valid = closing_seen && !closing_used;
  assign completes     = loaded_count + 6'd1 == accepted_count;
  assign empty_due     = closing_valid && accepted_count == '0 && loaded_count == '0;
  assign can_take      = !result_valid || res_tready;
  assign load_beat     = can_take && state == CORDIC_DONE && (!completes || closing_valid);
  assign load_empty    = can_take && empty_due && state != CORDIC_DONE;
  assign accept        = result_valid && res_tready;

  always_ff @(posedge gated_clk) begin
    if (load_beat) begin
      result_data <= beat;
    end
    if (load_empty) begin
      result_data <= empty_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_q) begin
      result_valid <= 1'b0;
      result_last  <= 1'b0;
      loaded_count <= '0;
      closing_used <= 1'b0;
      occasion_end <= 1'b0;
    end else begin
      if (load_beat || load_empty) begin
        result_valid <= 1'b1;
        result_last  <= load_empty || completes;
      end else if (accept) begin
        result_valid <= 1'b0;
      end
      if (accept && result_last) begin
        loaded_count <= '0;
      end else if (load_beat || load_empty) begin
        loaded_count <= loaded_count + 6'd1;
      end
      if (accept && result_last) begin
        closing_used <= 1'b1;
      end else if (!closing_seen) begin
        closing_used <= 1'b0;
      end
      occasion_end <= accept && result_last;
    end
  end

  assign res_tdata   = result_data;
  assign res_tvalid  = result_valid && !rst_q;
  assign res_tlast   = result_last;
  assign result_full = result_valid;

  // ------------------------------------------------------------------
  // Clock enable
  // ------------------------------------------------------------------

  assign busy = rst_q
              | jr_valid
              | peak_due
              | correction_valid
              | (state != CORDIC_IDLE)
              | result_valid
              | occasion_end
              | empty_due
              | closing_used;

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  // At most one candidate waits for its split-band result, and the CORDIC
  // is free when that result comes.
  // The checks start after the first reset, because a random start state
  // need not meet them.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q && checks_armed && split_valid) begin
      split_pending : assert (pending_valid);
      split_idle    : assert (state == CORDIC_IDLE);
    end
    if (!rst_q && checks_armed && peak_due) begin
      peak_free     : assert (!pending_valid);
    end
  end

endmodule
