// ----------------------------------------------------------------------
// sram_activity.sv   Enable and clock counts of each SRAM in a run
// ----------------------------------------------------------------------

module sram_activity (
  input logic clk,
  input logic gated_clk,
  input logic ce,
  input logic we
);

  longint cycles       = 0;
  longint reads        = 0;
  longint writes       = 0;
  longint clocked      = 0;
  longint clocked_idle = 0;

  // sampled as the macro samples its pins
  always @(posedge clk) begin
    cycles++;
    if (ce === 1'b1 && we === 1'b1) begin
      writes++;
    end else if (ce === 1'b1) begin
      reads++;
    end
  end

  // The flops that drive ce update after this edge, so ce still holds the
  // value that the gate's latch passed.
  always @(posedge gated_clk) begin
    clocked++;
    if (ce !== 1'b1) begin
      clocked_idle++;
    end
  end

  final begin
    $display("SRAM %m cycles %0d reads %0d writes %0d clocked %0d clocked_idle %0d clocked_pct %0.4f access_pct %0.4f",
             cycles, reads, writes, clocked, clocked_idle, 100.0 * clocked / cycles,
             100.0 * (reads + writes) / cycles);
    if (clocked != reads + writes || clocked_idle != 0) begin
      $error("SRAM %m is clocked on %0d edges, %0d of them idle, and accessed on %0d", clocked, clocked_idle,
             reads + writes);
    end
  end

endmodule

bind sram_bank sram_activity u_activity (
  .clk       (clk),
  .gated_clk (gated_clk),
  .ce        (ce),
  .we        (we)
);

bind sram_twiddle sram_activity u_activity (
  .clk       (clk),
  .gated_clk (gated_clk),
  .ce        (ce),
  .we        (we)
);
