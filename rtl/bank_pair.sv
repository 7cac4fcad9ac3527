// ----------------------------------------------------------------------
// bank_pair.sv   Two sample banks with shared address register
// ----------------------------------------------------------------------

module bank_pair (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       bank_re,
  input  logic [7:0]       bank_raddr,
  input  logic [1:0]       bank_we,
  input  logic [7:0]       bank_waddr,
  input  logic [47:0]      bank_wdata,
  output logic [1:0][47:0] bank_rdata,
  output logic [1:0]       bank_returning
);

  logic             rst_q;
  logic             write_pending;
  logic [7:0]       pair_address;
  logic [1:0]       pair_we;
  logic [1:0]       pair_re;
  logic [47:0]      pair_wdata;
  logic [1:0]       read_returning;
  logic [1:0][63:0] sram_rdata;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // ------------------------------------------------------------------
  // Edge 1: pair registers
  // ------------------------------------------------------------------

  // A write takes the shared address and drops a read of the same cycle.
  // Each bank has a read enable of its own, so that a bank that no lane
  // reads in a cycle is neither enabled nor clocked.
  assign write_pending = |bank_we;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pair_we <= '0;
      pair_re <= '0;
    end else begin
      pair_we <= bank_we;
      pair_re <= bank_re & {2{!write_pending}};
    end
  end

  always_ff @(posedge clk) begin
    pair_address <= write_pending ? bank_waddr : bank_raddr;
    pair_wdata   <= bank_wdata;
  end

  // ------------------------------------------------------------------
  // Edge 2: banks
  // ------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_bank u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (pair_we[bank] || pair_re[bank]),
      .we          (pair_we[bank]),
      .addr        (pair_address),
      .wdata       ({16'h0000, pair_wdata}),
      .rdata       (sram_rdata[bank])
    );
  end

  // ------------------------------------------------------------------
  // Edge 3: read registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_returning <= '0;
    end else begin
      read_returning <= pair_re;
    end
  end

  // A read register loads only when its own bank was read, and holds
  // otherwise. Bits 63:48 are written as zero and never read.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_returning[bank]) begin
        bank_rdata[bank] <= sram_rdata[bank][47:0];
      end
    end
  end

  assign bank_returning = read_returning;

  for (genvar bank = 0; bank < 2; bank++) begin : g_latency
    read_latency : assert property (
      @(posedge clk)
      $past(bank_re[bank] && !write_pending, 2) && !$past(rst_q, 1) && !$past(rst_q, 2)
      |-> read_returning[bank]
    );
  end

endmodule
