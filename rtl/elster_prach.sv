// ----------------------------------------------------------------------
// elster_prach.sv   PRACH fine-timing estimator, top level
// ----------------------------------------------------------------------

module elster_prach #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [31:0] samp_tdata,
  input  logic [3:0]  samp_tdest,
  input  logic        samp_tvalid,
  input  logic        samp_tlast,
  output logic        samp_tready,

  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [11:0] cand_data,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready,

  input  logic        ring_in_valid,
  input  logic [50:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [50:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic core_rst_n_sync;
  logic core_rst;
  logic ring_rst_n_sync;
  logic ring_rst;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_root u_core_reset_root (
    .clk        (clk),
    .rst_n_sync (core_rst_n_sync),
    .rst        (core_rst)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (scan_mode),
    .rst_n_sync (ring_rst_n_sync)
  );

  reset_root u_ring_reset_root (
    .clk        (ring_clk),
    .rst_n_sync (ring_rst_n_sync),
    .rst        (ring_rst)
  );

  // ------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------

  logic        cfg_enable;
  logic [7:0]  cfg_root0;
  logic [7:0]  cfg_root1;
  logic [4:0]  cfg_window;
  logic [2:0]  cfg_snap_lane;
  logic [3:0]  cfg_snap_stream;
  logic [2:0]  cfg_table_sel;

  logic        tbl_we;
  logic        tbl_re;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;

  logic [1:0]  phase;
  logic        ingest_err_short;
  logic        ingest_err_long;
  logic        window_overflow;
  logic        cand_dropped;
  logic [71:0] snapshot;

  ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .rst             (core_rst),
    .cfg_enable      (cfg_enable),
    .cfg_root0       (cfg_root0),
    .cfg_root1       (cfg_root1),
    .cfg_window      (cfg_window),
    .cfg_snap_lane   (cfg_snap_lane),
    .cfg_snap_stream (cfg_snap_stream),
    .cfg_table_sel   (cfg_table_sel),
    .tbl_we          (tbl_we),
    .tbl_re          (tbl_re),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_rdata       (tbl_rdata),
    .phase           (phase),
    .err_short       (ingest_err_short),
    .err_long        (ingest_err_long),
    .overflow        (window_overflow),
    .dropped         (cand_dropped),
    .snapshot        (snapshot)
  );

  // ------------------------------------------------------------------
  // Ingest
  // ------------------------------------------------------------------

  logic        samp_open;
  logic        ingest_started;
  logic        ingest_done;
  logic [15:0] bank_we;
  logic [7:0]  bank_waddr;
  logic [47:0] bank_wdata;

  ingest u_ingest (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .samp_tdata  (samp_tdata),
    .samp_tdest  (samp_tdest),
    .samp_tvalid (samp_tvalid),
    .samp_tlast  (samp_tlast),
    .samp_tready (samp_tready),
    .open        (samp_open),
    .root0       (cfg_root0),
    .root1       (cfg_root1),
    .started     (ingest_started),
    .done        (ingest_done),
    .err_short   (ingest_err_short),
    .err_long    (ingest_err_long),
    .bank_we     (bank_we),
    .bank_waddr  (bank_waddr),
    .bank_wdata  (bank_wdata)
  );

  // ------------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------------

  logic                    bank_re;
  logic [7:0]              bank_raddr;
  logic                    tick_valid;
  logic                    tick_first;
  logic                    tick_mid;
  logic                    tick_last;
  logic                    tick_round_first;
  logic [3:0]              tick_slot;
  logic [LANES-1:0]        job_valid;
  logic [LANES-1:0]        job_root;
  logic [LANES-1:0]        job_split;
  logic [LANES-1:0][23:0]  job_step;
  logic [LANES-1:0][19:0]  job_tag;

  logic                    peak_valid;
  logic [4:0]              peak_cand;
  logic [4:0]              peak_m;
  logic                    result_full;
  logic                    occasion_end;
  logic [5:0]              accepted_count;
  logic                    closing_seen;

  scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk              (clk),
    .rst              (core_rst),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready),
    .cand_data        (cand_data),
    .cfg_enable       (cfg_enable),
    .samp_open        (samp_open),
    .ingest_started   (ingest_started),
    .ingest_done      (ingest_done),
    .bank_re          (bank_re),
    .bank_raddr       (bank_raddr),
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
    .peak_valid       (peak_valid),
    .peak_cand        (peak_cand),
    .peak_m           (peak_m),
    .result_full      (result_full),
    .occasion_end     (occasion_end),
    .accepted_count   (accepted_count),
    .closing_seen     (closing_seen),
    .phase            (phase),
    .dropped          (cand_dropped)
  );

  // ------------------------------------------------------------------
  // Sample banks
  // ------------------------------------------------------------------

  logic [15:0][47:0] bank_rdata;
  logic [15:0]       bank_returning;
  logic [LANES-1:0]  lane_read_request;
  logic [15:0]       bank_read;

  // Lane L reads bank tick_slot + L, so at six lanes a bank is read in six
  // consecutive slots modulo 16. Only the banks that a lane with a job
  // reads at this tick are enabled, and their SRAMs alone are clocked.
  always_comb begin
    bank_read = '0;
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        if (lane_read_request[lane_index] && tick_slot + 4'(lane_index) == 4'(bank)) begin
          bank_read[bank] = bank_re;
        end
      end
    end
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    bank_pair u_pair (
      .clk            (clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .bank_re        (bank_read[2*pair+1:2*pair]),
      .bank_raddr     (bank_raddr),
      .bank_we        (bank_we[2*pair+1:2*pair]),
      .bank_waddr     (bank_waddr),
      .bank_wdata     (bank_wdata),
      .bank_rdata     (bank_rdata[2*pair+1:2*pair]),
      .bank_returning (bank_returning[2*pair+1:2*pair])
    );
  end

  // ------------------------------------------------------------------
  // Chirp-z lanes
  // ------------------------------------------------------------------

  logic [LANES-1:0]        dump_valid;
  logic [LANES-1:0]        dump_lo;
  logic [LANES-1:0]        dump_last;
  logic [LANES-1:0][3:0]   dump_stream;
  logic [LANES-1:0][19:0]  dump_tag;
  logic [LANES-1:0][35:0]  dump_re;
  logic [LANES-1:0][35:0]  dump_im;
  logic [LANES-1:0][31:0]  lane_tbl_rdata;

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    lane #(
      .INDEX (lane_index)
    ) u_lane (
      .clk              (clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .bank_rdata       (bank_rdata),
      .bank_returning   (bank_returning),
      .tick_valid       (tick_valid),
      .tick_first       (tick_first),
      .tick_mid         (tick_mid),
      .tick_last        (tick_last),
      .tick_round_first (tick_round_first),
      .tick_slot        (tick_slot),
      .job_valid        (job_valid[lane_index]),
      .job_root         (job_root[lane_index]),
      .job_split        (job_split[lane_index]),
      .job_step         (job_step[lane_index]),
      .job_tag          (job_tag[lane_index]),
      .read_request     (lane_read_request[lane_index]),
      .tbl_we           (tbl_we),
      .tbl_re           (tbl_re && cfg_table_sel == 3'(lane_index)),
      .tbl_addr         (tbl_addr),
      .tbl_wdata        (tbl_wdata),
      .tbl_rdata        (lane_tbl_rdata[lane_index]),
      .dump_valid       (dump_valid[lane_index]),
      .dump_lo          (dump_lo[lane_index]),
      .dump_last        (dump_last[lane_index]),
      .dump_stream      (dump_stream[lane_index]),
      .dump_tag         (dump_tag[lane_index]),
      .dump_re          (dump_re[lane_index]),
      .dump_im          (dump_im[lane_index])
    );
  end

  // table read-back from the selected lane
  always_comb begin
    tbl_rdata = '0;
    for (int index = 0; index < LANES; index++) begin
      if (cfg_table_sel == 3'(index)) begin
        tbl_rdata = lane_tbl_rdata[index];
      end
    end
  end

  // ------------------------------------------------------------------
  // Combine and fit
  // ------------------------------------------------------------------

  logic        jr_valid;
  logic        jr_split;
  logic [19:0] jr_tag;
  logic [28:0] jr_re;
  logic [28:0] jr_im;

  combine #(
    .LANES (LANES)
  ) u_combine (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .dump_valid  (dump_valid),
    .dump_lo     (dump_lo),
    .dump_last   (dump_last),
    .dump_stream (dump_stream),
    .dump_tag    (dump_tag),
    .dump_re     (dump_re),
    .dump_im     (dump_im),
    .window      (cfg_window),
    .snap_lane   (cfg_snap_lane),
    .snap_stream (cfg_snap_stream),
    .snapshot    (snapshot),
    .overflow    (window_overflow),
    .jr_valid    (jr_valid),
    .jr_split    (jr_split),
    .jr_tag      (jr_tag),
    .jr_re       (jr_re),
    .jr_im       (jr_im)
  );

  fit u_fit (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .jr_valid       (jr_valid),
    .jr_split       (jr_split),
    .jr_tag         (jr_tag),
    .jr_re          (jr_re),
    .jr_im          (jr_im),
    .peak_valid     (peak_valid),
    .peak_cand      (peak_cand),
    .peak_m         (peak_m),
    .accepted_count (accepted_count),
    .closing_seen   (closing_seen),
    .result_full    (result_full),
    .occasion_end   (occasion_end),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (res_tready)
  );

  // ------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------

  // chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
