// ----------------------------------------------------------------------
// lane.sv   Chirp-z lane: bank select, twiddle, complex MAC
// ----------------------------------------------------------------------

module lane #(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [15:0][47:0] bank_rdata,
  input  logic [15:0]       bank_returning,

  input  logic              tick_valid,
  input  logic              tick_first,
  input  logic              tick_mid,
  input  logic              tick_last,
  input  logic              tick_round_first,
  input  logic [3:0]        tick_slot,

  input  logic              job_valid,
  input  logic              job_root,
  input  logic              job_split,
  input  logic [23:0]       job_step,
  input  logic [19:0]       job_tag,
  output logic              read_request,

  input  logic              tbl_we,
  input  logic              tbl_re,
  input  logic [7:0]        tbl_addr,
  input  logic [31:0]       tbl_wdata,
  output logic [31:0]       tbl_rdata,

  output logic              dump_valid,
  output logic              dump_lo,
  output logic              dump_last,
  output logic [3:0]        dump_stream,
  output logic [19:0]       dump_tag,
  output logic [35:0]       dump_re,
  output logic [35:0]       dump_im
);

  typedef struct packed {
    logic       round_first;
    logic       sum_end;
    logic       lower;
    logic       job_end;
    logic [3:0] stream;
  } term_info_t;

  logic rst_q;
  logic gated_clk;
  logic gate_enable;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------
  // Job capture
  // ------------------------------------------------------------------

  logic        round_start;
  logic        job_active;
  logic        tick_accept;
  logic        job_valid_q;
  logic        job_root_q;
  logic        job_split_q;
  logic [23:0] job_step_q;
  logic [19:0] job_tag_q;

  // Job inputs change at the first tick of a round while the previous job
  // still drains. Later stages use the copies taken at that tick.
  assign round_start = tick_valid && tick_round_first;
  assign job_active  = tick_round_first ? job_valid : job_valid_q;
  assign tick_accept = tick_valid && job_active;

  // The lane reads bank tick_slot + INDEX at this tick. The top level
  // decodes each bank's read enable from these requests.
  assign read_request = tick_accept;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      job_valid_q <= 1'b0;
    end else if (round_start) begin
      job_valid_q <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      job_root_q  <= job_root;
      job_split_q <= job_split;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (round_start) begin
      job_step_q <= job_step;
      job_tag_q  <= job_tag;
    end
  end

  // ------------------------------------------------------------------
  // Term control
  // ------------------------------------------------------------------

  // Index i of the stage arrays is the register loaded on edge i after
  // the scheduler's address register.
  logic [7:1]       stage_valid;
  term_info_t [7:2] stage_info;
  logic             stage1_mid;
  logic             stage1_last;
  logic             stage1_round_first;
  logic [3:0]       stage1_slot;
  logic             stage2_root;
  term_info_t       stage2_info;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], tick_accept};
    end
  end

  always_ff @(posedge clk) begin
    stage1_mid         <= tick_mid;
    stage1_last        <= tick_last;
    stage1_round_first <= tick_round_first;
    stage1_slot        <= tick_slot;
  end

  always_comb begin
    stage2_info.round_first = stage1_round_first;
    stage2_info.sum_end     = stage1_last || (stage1_mid && job_split_q);
    stage2_info.lower       = stage1_mid && job_split_q;
    stage2_info.job_end     = stage1_last && stage1_slot == 4'd15;
    stage2_info.stream      = stage1_slot + 4'(INDEX);
  end

  always_ff @(posedge clk) begin
    stage_info[2]   <= stage2_info;
    stage_info[7:3] <= stage_info[6:2];
    stage2_root     <= job_root_q;
  end

  // ------------------------------------------------------------------
  // Phase and table address
  // ------------------------------------------------------------------

  logic [23:0] phase;
  logic [7:0]  table_address;
  logic [2:0]  stage2_octant;
  logic [2:0]  stage3_octant;

  always_ff @(posedge gated_clk) begin
    if (tick_accept) begin
      phase <= tick_first ? 24'd0 : phase + job_step_q;
    end
  end

  // odd octants read the table backwards
  always_ff @(posedge gated_clk) begin
    table_address <= phase[20:13] ^ {8{phase[21]}};
    stage2_octant <= phase[23:21];
    stage3_octant <= stage2_octant;
  end

  // ------------------------------------------------------------------
  // Twiddle table
  // ------------------------------------------------------------------

  logic        table_own;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_rdata;
  logic        table_read_pending;

  // The lane's own read wins the table. Ring accesses come only between
  // rounds and drive the pins straight from the ring registers, which
  // puts their read data in tbl_rdata on the second cycle after tbl_re.
  assign table_own  = stage_valid[2];
  assign table_ce   = table_own || tbl_we || tbl_re;
  assign table_we   = !table_own && tbl_we;
  assign table_addr = table_own ? table_address : tbl_addr;

  sram_twiddle u_table (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (table_ce),
    .we          (table_we),
    .addr        (table_addr),
    .wdata       (tbl_wdata),
    .rdata       (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_read_pending <= 1'b0;
    end else begin
      table_read_pending <= tbl_re && !table_own;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (table_read_pending) begin
      tbl_rdata <= table_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------

  assign gate_enable = rst_q || tick_accept || (|stage_valid) || table_read_pending;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------
  // Bank and root select
  // ------------------------------------------------------------------

  // Select term 2b + r picks root r of bank b. Each one-hot select line
  // has a flop of its own and gates only 24 bits, to keep its fan-out low.
  logic [31:0]       select;
  logic [31:0][23:0] select_term;
  logic [15:0][23:0] select_level1;
  logic [7:0][23:0]  select_level2;
  logic [3:0][23:0]  select_level3;
  logic [1:0][23:0]  select_level4;
  logic [23:0]       selected;

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 16; bank++) begin
      select[2*bank]   <= stage_info[2].stream == 4'(bank) && !stage2_root;
      select[2*bank+1] <= stage_info[2].stream == 4'(bank) && stage2_root;
    end
  end

  always_comb begin
    for (int term = 0; term < 32; term++) begin
      select_term[term] = bank_rdata[term/2][24*(term%2) +: 24] & {24{select[term]}};
    end

    for (int node = 0; node < 16; node++) begin
      select_level1[node] = select_term[2*node] | select_term[2*node+1];
    end

    for (int node = 0; node < 8; node++) begin
      select_level2[node] = select_level1[2*node] | select_level1[2*node+1];
    end

    for (int node = 0; node < 4; node++) begin
      select_level3[node] = select_level2[2*node] | select_level2[2*node+1];
    end

    for (int node = 0; node < 2; node++) begin
      select_level4[node] = select_level3[2*node] | select_level3[2*node+1];
    end

    selected = select_level4[0] | select_level4[1];
  end

  // ------------------------------------------------------------------
  // Edge 4: input and fold registers
  // ------------------------------------------------------------------

  logic signed [11:0] input_pi;
  logic signed [11:0] input_pq;
  logic signed [16:0] table_cosine;
  logic signed [16:0] table_sine;
  logic               fold_swap;
  logic               fold_negate_re;
  logic               fold_negate_im;
  logic signed [16:0] fold_base_re;
  logic signed [16:0] fold_base_im;
  logic signed [16:0] fold_re;
  logic signed [16:0] fold_im;

  // 17 bits, because the table may hold -32768 and the fold negates it
  assign table_cosine   = 17'(signed'(table_rdata[15:0]));
  assign table_sine     = 17'(signed'(table_rdata[31:16]));
  assign fold_swap      = stage3_octant[0] ^ stage3_octant[1];
  assign fold_negate_re = stage3_octant[1] ^ stage3_octant[2];
  assign fold_negate_im = stage3_octant[2];
  assign fold_base_re   = fold_swap ? table_sine : table_cosine;
  assign fold_base_im   = fold_swap ? table_cosine : table_sine;

  always_ff @(posedge gated_clk) begin
    input_pi <= selected[11:0];
    input_pq <= selected[23:12];
    fold_re  <= fold_negate_re ? -fold_base_re : fold_base_re;
    fold_im  <= fold_negate_im ? -fold_base_im : fold_base_im;
  end

  // ------------------------------------------------------------------
  // Edges 5 to 7: products, sums, accumulators
  // ------------------------------------------------------------------

  logic signed [27:0] product_pi_wre;
  logic signed [27:0] product_pq_wim;
  logic signed [27:0] product_pi_wim;
  logic signed [27:0] product_pq_wre;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic               summing;
  logic [19:0]        sum_tag;

  always_ff @(posedge gated_clk) begin
    product_pi_wre <= 28'(input_pi) * 28'(fold_re);
    product_pq_wim <= 28'(input_pq) * 28'(fold_im);
    product_pi_wim <= 28'(input_pi) * 28'(fold_im);
    product_pq_wre <= 28'(input_pq) * 28'(fold_re);
  end

  always_ff @(posedge gated_clk) begin
    sum_re <= 29'(product_pi_wre) - 29'(product_pq_wim);
    sum_im <= 29'(product_pi_wim) + 29'(product_pq_wre);
  end

  // a sum starts with the term after a dump, with no idle cycle
  always_ff @(posedge gated_clk) begin
    if (stage_valid[6]) begin
      acc_re <= summing ? acc_re + 36'(sum_re) : 36'(sum_re);
      acc_im <= summing ? acc_im + 36'(sum_im) : 36'(sum_im);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      summing <= 1'b0;
    end else if (stage_valid[6]) begin
      summing <= !stage_info[6].sum_end;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[6] && stage_info[6].round_first) begin
      sum_tag <= job_tag_q;
    end
  end

  // ------------------------------------------------------------------
  // Edge 8: dump
  // ------------------------------------------------------------------

  logic dump_load;
  logic dump_valid_q;

  assign dump_load = stage_valid[7] && stage_info[7].sum_end;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dump_valid_q <= 1'b0;
      dump_lo      <= 1'b0;
      dump_last    <= 1'b0;
      dump_stream  <= 4'd0;
    end else begin
      dump_valid_q <= dump_load;
      if (dump_load) begin
        dump_lo     <= stage_info[7].lower;
        dump_last   <= stage_info[7].job_end;
        dump_stream <= stage_info[7].stream;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dump_load) begin
      dump_re  <= acc_re;
      dump_im  <= acc_im;
      dump_tag <= sum_tag;
    end
  end

  assign dump_valid = dump_valid_q && !rst_q;

  // ------------------------------------------------------------------
  // Read latency
  // ------------------------------------------------------------------

  // The input register must hold subcarrier k from the fourth edge after
  // the scheduler's address register presented it. The check starts from
  // a tick rather than from the register, so that a simulation from a
  // random state cannot trip it before the reset has acted.
  // The bank that the select register picks must have loaded its read
  // register on the same edge: its SRAM was enabled and clocked on the edge
  // before. Without it the input register takes an old word.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank_loaded
    bank_loaded : assert property (
      @(posedge clk)
      stage_valid[3] && (select[2*bank] || select[2*bank+1]) && !rst_q && !$past(rst_q, 1)
      |-> $past(bank_returning[bank], 1)
    );
  end

  input_latency : assert property (
    @(posedge clk)
    $past(tick_accept, 4) && !$past(rst_q, 1) && !$past(rst_q, 2) && !$past(rst_q, 3) && !$past(rst_q, 4)
    |-> stage_valid[4]
  );

endmodule
