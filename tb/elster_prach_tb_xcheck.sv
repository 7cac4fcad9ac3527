// ----------------------------------------------------------------------
// elster_prach_tb_xcheck.sv   Four-state check of control outputs after reset
// ----------------------------------------------------------------------

module elster_prach_tb_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [50:0] ring_in_data = '0;
  logic        samp_tready;
  logic        cand_ready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        ring_out_valid;
  logic [50:0] ring_out_data;
  logic [16:0] scan_out;

  int          errors = 0;
  int          core_edges = 0;
  int          ring_edges = 0;
  bit          checking = 1'b0;

  elster_prach dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .samp_tdata     (32'd0),
    .samp_tdest     (4'd0),
    .samp_tvalid    (1'b0),
    .samp_tlast     (1'b0),
    .samp_tready    (samp_tready),
    .cand_valid     (1'b0),
    .cand_ready     (cand_ready),
    .cand_data      (12'd0),
    .res_tdata      (res_tdata),
    .res_tvalid     (res_tvalid),
    .res_tlast      (res_tlast),
    .res_tready     (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (checking && $isunknown({samp_tready, cand_ready, res_tvalid, res_tlast})) begin
      errors++;
      $error("core control output unknown: samp_tready %b cand_ready %b res_tvalid %b res_tlast %b",
             samp_tready, cand_ready, res_tvalid, res_tlast);
    end
    core_edges++;
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      errors++;
      $error("ring_out_valid unknown");
    end
    ring_edges++;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  task automatic ring_word(input logic [50:0] word);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  initial begin
    // both resets held from the start for twice their minimum
    #160.2;
    ring_rst_n = 1'b1;
    #0.3;
    rst_n = 1'b1;

    // eight edges of each clock after release
    #90.0;
    checking = 1'b1;
    #500.0;

    // enable the sample port and read it back
    ring_word({3'd1, 4'd0, 12'h001, 32'd1});
    #300.0;
    ring_word({3'd0, 4'd0, 12'h001, 32'd0});
    #500.0;

    // a core reset alone, checked while it holds
    rst_n = 1'b0;
    #60.0;
    rst_n = 1'b1;
    #200.0;

    if (errors == 0 && core_edges > 1000 && ring_edges > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
