// ----------------------------------------------------------------------
// workload_phases.sv   Phase boundaries of a run, seen at the core
// ----------------------------------------------------------------------

module workload_phases (
  input logic clk,
  input logic rst_n,
  input logic core_rst,
  input logic ring_clk,
  input logic ring_in_valid,
  input logic samp_tvalid,
  input logic samp_tready,
  input logic samp_tlast,
  input logic cand_valid,
  input logic cand_ready,
  input logic res_tvalid,
  input logic res_tready,
  input logic res_tlast,
  input logic tick_valid,
  input logic tick_round_first,
  input logic tbl_we,
  input logic tbl_re
);

  // Edges are numbered from 1 at the first rising clk edge, as the
  // testbench numbers them, and an event belongs to the edge that samples it.
  longint edges         = 0;
  longint ring_edges    = 0;
  longint ring_requests = 0;
  longint ring_loads    = 0;
  bit     released      = 1'b0;
  longint reset_end     = 0;
  longint first_sample  = 0;
  longint last_sample   = 0;
  longint first_cand    = 0;
  longint first_tick    = 0;
  longint last_tick     = 0;
  longint last_result   = 0;
  longint samples       = 0;
  longint candidates    = 0;
  longint results       = 0;
  longint tick_cycles   = 0;
  longint rounds        = 0;
  longint table_writes  = 0;
  longint table_reads   = 0;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_in_valid === 1'b1) begin
      ring_requests++;
    end
  end

  always @(posedge clk) begin
    edges++;

    // reset ends when the core's reset root falls after rst_n rises
    if (rst_n === 1'b1 && core_rst === 1'b1) begin
      released = 1'b1;
    end
    if (released && reset_end == 0 && core_rst === 1'b0) begin
      reset_end = edges;
    end

    if (samp_tvalid === 1'b1 && samp_tready === 1'b1) begin
      samples++;
      if (first_sample == 0) begin
        first_sample = edges;
        ring_loads   = ring_requests;
      end
      if (samp_tlast === 1'b1) begin
        last_sample = edges;
      end
    end

    if (cand_valid === 1'b1 && cand_ready === 1'b1) begin
      candidates++;
      if (first_cand == 0) begin
        first_cand = edges;
      end
    end

    if (tick_valid === 1'b1) begin
      tick_cycles++;
      last_tick = edges;
      if (first_tick == 0) begin
        first_tick = edges;
      end
    end
    if (tick_valid === 1'b1 && tick_round_first === 1'b1) begin
      rounds++;
    end

    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      results++;
      if (res_tlast === 1'b1) begin
        last_result = edges;
      end
    end

    if (tbl_we === 1'b1) begin
      table_writes++;
    end
    if (tbl_re === 1'b1) begin
      table_reads++;
    end
  end

  final begin
    $display("PHASE edges %0d ring_edges %0d ring_requests %0d ring_loads %0d", edges, ring_edges,
             ring_requests, ring_loads);
    $display("PHASE reset_end %0d first_sample %0d last_sample %0d first_cand %0d", reset_end,
             first_sample, last_sample, first_cand);
    $display("PHASE first_tick %0d last_tick %0d last_result %0d", first_tick, last_tick, last_result);
    $display("PHASE samples %0d candidates %0d results %0d tick_cycles %0d rounds %0d", samples,
             candidates, results, tick_cycles, rounds);
    $display("PHASE table_writes %0d table_reads %0d occasion %0d", table_writes, table_reads,
             last_result - first_cand);
  end

endmodule

bind elster_prach workload_phases u_phases (
  .clk              (clk),
  .rst_n            (rst_n),
  .core_rst         (core_rst),
  .ring_clk         (ring_clk),
  .ring_in_valid    (ring_in_valid),
  .samp_tvalid      (samp_tvalid),
  .samp_tready      (samp_tready),
  .samp_tlast       (samp_tlast),
  .cand_valid       (cand_valid),
  .cand_ready       (cand_ready),
  .res_tvalid       (res_tvalid),
  .res_tready       (res_tready),
  .res_tlast        (res_tlast),
  .tick_valid       (tick_valid),
  .tick_round_first (tick_round_first),
  .tbl_we           (tbl_we),
  .tbl_re           (tbl_re)
);
