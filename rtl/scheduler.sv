// ----------------------------------------------------------------------
// scheduler.sv   Candidate store, job order and round timing
// ----------------------------------------------------------------------

module scheduler #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    cand_valid,
  output logic                    cand_ready,
  input  logic [11:0]             cand_data,

  input  logic                    cfg_enable,
  output logic                    samp_open,
  input  logic                    ingest_started,
  input  logic                    ingest_done,

  output logic                    bank_re,
  output logic [7:0]              bank_raddr,
  output logic                    tick_valid,
  output logic                    tick_first,
  output logic                    tick_mid,
  output logic                    tick_last,
  output logic                    tick_round_first,
  output logic [3:0]              tick_slot,

  output logic [LANES-1:0]        job_valid,
  output logic [LANES-1:0]        job_root,
  output logic [LANES-1:0]        job_split,
  output logic [LANES-1:0][23:0]  job_step,
  output logic [LANES-1:0][19:0]  job_tag,

  input  logic                    peak_valid,
  input  logic [4:0]              peak_cand,
  input  logic [4:0]              peak_m,
  input  logic                    result_full,
  input  logic                    occasion_end,

  output logic [5:0]              accepted_count,
  output logic                    closing_seen,
  output logic [1:0]              phase,
  output logic                    dropped
);

  localparam int          CANDIDATES   = 32;
  localparam int          LANE_BITS    = $clog2(LANES + 1);
  localparam int          LANE_INDEX   = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int          STEP_LATENCY = 5;

  localparam logic [1:0]  PHASE_IDLE   = 2'd0;
  localparam logic [1:0]  PHASE_INGEST = 2'd1;
  localparam logic [1:0]  PHASE_EVAL   = 2'd2;

  localparam logic [4:0]  M_FIRST      = -5'sd8;
  localparam logic [4:0]  M_SECOND     = -5'sd7;
  localparam logic [4:0]  M_LAST       = 5'sd8;

  localparam logic [7:0]  K_MID        = 8'd69;
  localparam logic [7:0]  K_LAST       = 8'd138;
  localparam logic [3:0]  SLOT_LAST    = 4'd15;

  // lowest set bit, isolated and then encoded
  function automatic logic [4:0] first_index(input logic [CANDIDATES-1:0] vector);
    logic [CANDIDATES-1:0] lowest;
    lowest      = vector & (~vector + 1'b1);
    first_index = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      if (lowest[index]) begin
        first_index = first_index | 5'(index);
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Reset copy and occasion phase
  // ------------------------------------------------------------------

  logic rst_q;
  logic ending;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign ending = occasion_end && phase == PHASE_EVAL;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase     <= PHASE_IDLE;
      samp_open <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (ingest_started) begin
            phase <= PHASE_INGEST;
          end
        end
        PHASE_INGEST: begin
          if (ingest_done) begin
            phase <= PHASE_EVAL;
          end
        end
        default: begin
          if (ending) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
      samp_open <= phase == PHASE_IDLE && cfg_enable;
    end
  end

  // ------------------------------------------------------------------
  // Candidate port
  // ------------------------------------------------------------------

  logic        cand_ready_q;
  logic        cand_accept;
  logic        beat_valid;
  logic [11:0] beat;

  assign cand_ready  = cand_ready_q && !rst_q;
  assign cand_accept = cand_valid && cand_ready;

  always_ff @(posedge clk) begin
    beat <= cand_data;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cand_accept;
    end
  end

  // ------------------------------------------------------------------
  // Closing and drop rules
  // ------------------------------------------------------------------

  logic beat_last;
  logic beat_empty;
  logic closing;
  logic dropping;
  logic hold;
  logic hold_next;
  logic beat_discard;
  logic store_write;
  logic store_closes;
  logic store_fills;

  assign beat_last    = beat[10];
  assign beat_empty   = beat[11];
  assign beat_discard = dropping || closing;
  assign store_write  = beat_valid && !beat_discard && !beat_empty;
  assign store_fills  = store_write && !beat_last && accepted_count == 6'd31;
  assign store_closes = beat_valid && !beat_discard && beat_last;

  // The beat with last keeps the port shut until the occasion ends, except
  // when it ends a run of dropped beats whose occasion is already over.
  assign hold_next = !ending && (hold || (beat_valid && beat_last && !(dropping && !closing)));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      closing        <= 1'b0;
      dropping       <= 1'b0;
      hold           <= 1'b0;
      accepted_count <= '0;
      dropped        <= 1'b0;
      cand_ready_q   <= 1'b0;
    end else begin
      if (ending) begin
        closing <= 1'b0;
      end else if (store_closes || store_fills) begin
        closing <= 1'b1;
      end

      if (store_fills) begin
        dropping <= 1'b1;
      end else if (beat_valid && beat_last) begin
        dropping <= 1'b0;
      end

      if (ending) begin
        accepted_count <= '0;
      end else if (store_write) begin
        accepted_count <= accepted_count + 6'd1;
      end

      hold         <= hold_next;
      dropped      <= beat_valid && (beat_discard || (beat_empty && !beat_last));
      cand_ready_q <= !(cand_accept && cand_data[10]) && !hold_next;
    end
  end

  assign closing_seen = closing && phase == PHASE_EVAL;

  // ------------------------------------------------------------------
  // Candidate store
  // ------------------------------------------------------------------

  logic [CANDIDATES-1:0]       entry_valid;
  logic [CANDIDATES-1:0][7:0]  entry_bin;
  logic [CANDIDATES-1:0]       entry_root;
  logic [CANDIDATES-1:0]       entry_priority;
  logic [CANDIDATES-1:0]       entry_started;
  logic [CANDIDATES-1:0]       entry_zoomed;
  logic [CANDIDATES-1:0]       entry_peak;
  logic [CANDIDATES-1:0]       entry_split;
  logic [CANDIDATES-1:0][4:0]  entry_peak_m;

  always_ff @(posedge clk) begin
    if (store_write) begin
      entry_bin[accepted_count[4:0]]      <= beat[7:0];
      entry_root[accepted_count[4:0]]     <= beat[8];
      entry_priority[accepted_count[4:0]] <= beat[9];
    end
    if (peak_valid) begin
      entry_peak_m[peak_cand] <= peak_m;
    end
  end

  // ------------------------------------------------------------------
  // Issue state
  // ------------------------------------------------------------------

  logic                  commit;
  logic                  cur_valid;
  logic [4:0]            cur_cand;
  logic [4:0]            cur_m;
  logic [CANDIDATES-1:0] split_ready;
  logic                  split_due;

  logic                  plan_cur_valid;
  logic [4:0]            plan_cur_cand;
  logic [4:0]            plan_cur_m;
  logic                  plan_next_used;
  logic                  plan_finished;
  logic [4:0]            plan_finished_cand;
  logic [CANDIDATES-1:0] plan_split_taken;

  logic [CANDIDATES-1:0] eligible;
  logic                  next_valid;
  logic [4:0]            next_index;
  logic                  next_valid_d;
  logic [4:0]            next_index_d;
  logic                  next_changed;

  always_ff @(posedge clk) begin
    if (rst_q || ending) begin
      entry_valid   <= '0;
      entry_started <= '0;
      entry_zoomed  <= '0;
      entry_peak    <= '0;
      entry_split   <= '0;
      cur_valid     <= 1'b0;
      cur_cand      <= '0;
      cur_m         <= '0;
    end else begin
      if (store_write) begin
        entry_valid[accepted_count[4:0]] <= 1'b1;
      end
      if (peak_valid) begin
        entry_peak[peak_cand] <= 1'b1;
      end
      if (commit) begin
        if (plan_next_used) begin
          entry_started[next_index] <= 1'b1;
        end
        if (plan_finished) begin
          entry_zoomed[plan_finished_cand] <= 1'b1;
        end
        entry_split <= entry_split | plan_split_taken;
        cur_valid   <= plan_cur_valid;
        cur_cand    <= plan_cur_cand;
        cur_m       <= plan_cur_m;
      end
    end
  end

  assign split_ready = entry_zoomed & entry_peak & ~entry_split;
  assign split_due   = |(entry_zoomed & ~entry_peak & ~entry_split);

  // Candidates start their zoom jobs in find-first order over this vector.
  assign eligible     = entry_valid & ~entry_started;
  assign next_valid_d = |eligible;
  assign next_index_d = first_index(eligible);
  assign next_changed = next_valid_d != next_valid || (next_valid_d && next_index_d != next_index);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      next_valid <= 1'b0;
      next_index <= '0;
    end else begin
      next_valid <= next_valid_d;
      next_index <= next_index_d;
    end
  end

  // ------------------------------------------------------------------
  // Round planner
  // ------------------------------------------------------------------

  // The next round is laid out one lane a cycle from the issue state. Any
  // change of that state starts the layout again, and a round starts only
  // from a finished one.

  logic                         plan_event;
  logic                         plan_load;
  logic                         plan_stepping;
  logic [LANE_INDEX-1:0]        plan_lane;
  logic [LANE_BITS-1:0]         plan_jobs;
  logic                         plan_ready;
  logic [LANES-1:0]             plan_valid;
  logic [LANES-1:0]             plan_split;
  logic [LANES-1:0][4:0]        plan_cand;
  logic [LANES-1:0][4:0]        plan_m;
  logic [LANES-1:0]             plan_root;
  logic [LANES-1:0]             plan_priority;
  logic [LANES-1:0][7:0]        plan_bin;
  logic [LANES-1:0][23:0]       plan_step;

  logic [CANDIDATES-1:0]        split_open;
  logic                         take_split;
  logic                         take_cur;
  logic                         take_next;
  logic                         lane_job;
  logic [4:0]                   split_pick;
  logic [4:0]                   job_cand;

  logic                         lookup_valid;
  logic [LANE_INDEX-1:0]        lookup_lane;
  logic [4:0]                   lookup_cand;
  logic                         lookup_split;
  logic [4:0]                   lookup_m;

  logic [STEP_LATENCY:1]        step_valid;
  logic [STEP_LATENCY:1][LANE_INDEX-1:0] step_lane;
  logic [7:0]                   step_bin;
  logic [4:0]                   step_offset;
  logic [23:0]                  step_value;

  assign plan_event = commit || peak_valid || ending || next_changed;

  assign split_open = split_ready & ~plan_split_taken;
  assign split_pick = first_index(split_open);
  assign take_split = |split_open;
  assign take_cur   = !take_split && plan_cur_valid;
  assign take_next  = !take_split && !plan_cur_valid && next_valid && !plan_next_used;
  assign lane_job   = take_split || take_cur || take_next;

  always_comb begin
    if (take_split) begin
      job_cand = split_pick;
    end else if (take_cur) begin
      job_cand = plan_cur_cand;
    end else begin
      job_cand = next_index;
    end
  end

  // layout sequence
  always_ff @(posedge clk) begin
    if (rst_q || plan_event) begin
      plan_load     <= 1'b1;
      plan_stepping <= 1'b0;
    end else if (plan_load) begin
      plan_load     <= 1'b0;
      plan_stepping <= 1'b1;
    end else if (plan_stepping && plan_lane == LANE_INDEX'(LANES - 1)) begin
      plan_stepping <= 1'b0;
    end
  end

  // cursor, jobs and lanes of the layout
  always_ff @(posedge clk) begin
    if (rst_q) begin
      plan_lane          <= '0;
      plan_jobs          <= '0;
      plan_cur_valid     <= 1'b0;
      plan_cur_cand      <= '0;
      plan_cur_m         <= '0;
      plan_next_used     <= 1'b0;
      plan_finished      <= 1'b0;
      plan_finished_cand <= '0;
      plan_split_taken   <= '0;
      plan_valid         <= '0;
      plan_split         <= '0;
    end else if (plan_load) begin
      plan_lane          <= '0;
      plan_jobs          <= '0;
      plan_cur_valid     <= cur_valid;
      plan_cur_cand      <= cur_cand;
      plan_cur_m         <= cur_m;
      plan_next_used     <= 1'b0;
      plan_finished      <= 1'b0;
      plan_split_taken   <= '0;
    end else if (plan_stepping && !plan_event) begin
      plan_lane             <= plan_lane + LANE_INDEX'(1);
      plan_valid[plan_lane] <= lane_job;
      plan_split[plan_lane] <= take_split;
      plan_cand[plan_lane]  <= job_cand;
      if (lane_job) begin
        plan_jobs <= plan_jobs + LANE_BITS'(1);
      end

      if (take_split) begin
        plan_split_taken[split_pick] <= 1'b1;
      end

      if (take_cur && plan_cur_m == M_LAST) begin
        plan_finished      <= 1'b1;
        plan_finished_cand <= plan_cur_cand;
        if (next_valid && !plan_next_used) begin
          plan_cur_cand  <= next_index;
          plan_cur_m     <= M_FIRST;
          plan_next_used <= 1'b1;
        end else begin
          plan_cur_valid <= 1'b0;
        end
      end else if (take_cur) begin
        plan_cur_m <= plan_cur_m + 5'd1;
      end else if (take_next) begin
        plan_cur_valid <= 1'b1;
        plan_cur_cand  <= next_index;
        plan_cur_m     <= M_SECOND;
        plan_next_used <= 1'b1;
      end
    end
  end

  // store lookup of each laid-out job
  always_ff @(posedge clk) begin
    if (rst_q || plan_event) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= plan_stepping && !plan_load && lane_job;
    end
  end

  always_ff @(posedge clk) begin
    lookup_lane  <= plan_lane;
    lookup_cand  <= job_cand;
    lookup_split <= take_split;
    lookup_m     <= take_cur ? plan_cur_m : M_FIRST;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      plan_bin[lookup_lane]      <= entry_bin[lookup_cand];
      plan_root[lookup_lane]     <= entry_root[lookup_cand];
      plan_priority[lookup_lane] <= entry_priority[lookup_cand];
      plan_m[lookup_lane]        <= lookup_split ? entry_peak_m[lookup_cand] : lookup_m;
    end
  end

  // phase steps
  always_ff @(posedge clk) begin
    step_bin    <= entry_bin[lookup_cand];
    step_offset <= lookup_split ? entry_peak_m[lookup_cand] : lookup_m;
  end

  scheduler_step u_step (
    .clk    (clk),
    .bin    (step_bin),
    .offset (step_offset),
    .step   (step_value)
  );

  always_ff @(posedge clk) begin
    if (rst_q || plan_event) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[STEP_LATENCY-1:1], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    step_lane <= {step_lane[STEP_LATENCY-1:1], lookup_lane};
  end

  always_ff @(posedge clk) begin
    if (step_valid[STEP_LATENCY]) begin
      plan_step[step_lane[STEP_LATENCY]] <= step_value;
    end
  end

  assign plan_ready = !plan_load && !plan_stepping && !lookup_valid && !(|step_valid);

  // ------------------------------------------------------------------
  // Round timing
  // ------------------------------------------------------------------

  logic round_end;
  logic round_free;

  assign round_end  = tick_valid && tick_last && tick_slot == SLOT_LAST;
  assign round_free = !tick_valid || round_end;

  assign commit = round_free
               && phase == PHASE_EVAL
               && !result_full
               && plan_ready
               && plan_jobs != '0
               && (plan_jobs == LANE_BITS'(LANES) || !split_due);

  // Address and ticks leave together from these registers (edge 0).
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tick_valid       <= 1'b0;
      tick_first       <= 1'b0;
      tick_mid         <= 1'b0;
      tick_last        <= 1'b0;
      tick_round_first <= 1'b0;
      tick_slot        <= '0;
      bank_raddr       <= '0;
    end else if (commit) begin
      tick_valid       <= 1'b1;
      tick_first       <= 1'b1;
      tick_mid         <= 1'b0;
      tick_last        <= 1'b0;
      tick_round_first <= 1'b1;
      tick_slot        <= '0;
      bank_raddr       <= '0;
    end else if (tick_valid && !round_end) begin
      tick_round_first <= 1'b0;
      if (tick_last) begin
        tick_first <= 1'b1;
        tick_mid   <= 1'b0;
        tick_last  <= 1'b0;
        tick_slot  <= tick_slot + 4'd1;
        bank_raddr <= '0;
      end else begin
        tick_first <= 1'b0;
        tick_mid   <= bank_raddr == K_MID - 8'd1;
        tick_last  <= bank_raddr == K_LAST - 8'd1;
        bank_raddr <= bank_raddr + 8'd1;
      end
    end else begin
      tick_valid       <= 1'b0;
      tick_first       <= 1'b0;
      tick_mid         <= 1'b0;
      tick_last        <= 1'b0;
      tick_round_first <= 1'b0;
    end
  end

  assign bank_re = tick_valid;

  // ------------------------------------------------------------------
  // Job registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      job_valid <= '0;
      job_root  <= '0;
      job_split <= '0;
    end else if (commit) begin
      job_valid <= plan_valid;
      job_root  <= plan_valid & plan_root;
      job_split <= plan_valid & plan_split;
    end
  end

  // An empty lane gets zeros, because its layout registers were never
  // written and would otherwise carry unknowns into the lane.
  always_ff @(posedge clk) begin
    if (commit) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (plan_valid[lane]) begin
          job_step[lane] <= plan_step[lane];
          job_tag[lane]  <= {plan_priority[lane], plan_root[lane], plan_bin[lane], plan_m[lane], plan_cand[lane]};
        end else begin
          job_step[lane] <= '0;
          job_tag[lane]  <= '0;
        end
      end
    end
  end

endmodule
