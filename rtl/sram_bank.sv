// ----------------------------------------------------------------------
// sram_bank.sv   Wrapper of the 256x64 bank SRAM
// ----------------------------------------------------------------------

module sram_bank (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gated_clk;

  // The SRAM's views charge every clock edge, whatever CE does, so the
  // SRAM is clocked only at the edges where it samples CE high. CE comes
  // from registers, and the gate's latch holds it while the clock is high.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_sram (
    .clk     (gated_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
