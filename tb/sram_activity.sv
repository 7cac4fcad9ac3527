// ----------------------------------------------------------------------
// sram_activity.sv   Enable counts of each SRAM in a run
// ----------------------------------------------------------------------

module sram_activity (
  input logic clk,
  input logic ce,
  input logic we
);

  longint cycles = 0;
  longint reads  = 0;
  longint writes = 0;

  // sampled as the macro samples its pins
  always @(posedge clk) begin
    cycles++;
    if (ce === 1'b1 && we === 1'b1) begin
      writes++;
    end else if (ce === 1'b1) begin
      reads++;
    end
  end

  final begin
    $display("SRAM %m cycles %0d reads %0d writes %0d", cycles, reads, writes);
  end

endmodule

bind sram_bank sram_activity u_activity (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);

bind sram_twiddle sram_activity u_activity (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);
