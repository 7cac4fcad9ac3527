// ----------------------------------------------------------------------
// bank_pair_tb.sv   Unit testbench of the bank pair and resets
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module bank_pair_tb;

  // ------------------------------------------------------------------
  // Devices under test
  // ------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             rst_n_sync;
  logic             rst;
  logic             scan_en = 1'b0;
  logic [1:0]       bank_re = '0;
  logic [7:0]       bank_raddr = '0;
  logic [1:0]       bank_we = '0;
  logic [7:0]       bank_waddr = '0;
  logic [47:0]      bank_wdata = '0;
  logic [1:0][47:0] bank_rdata;
  logic [1:0]       bank_returning;
  logic             sync_d = 1'b0;
  logic             sync_q;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  reset_root u_reset_root (
    .clk        (clk),
    .rst_n_sync (rst_n_sync),
    .rst        (rst)
  );

  bank_pair dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bank_re        (bank_re),
    .bank_raddr     (bank_raddr),
    .bank_we        (bank_we),
    .bank_waddr     (bank_waddr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .bank_returning (bank_returning)
  );

  sync_bit u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  // direct check of the two SRAM models
  logic        model_test_enable = 1'b0;
  logic        wide_ce = 1'b0;
  logic        wide_we = 1'b0;
  logic [7:0]  wide_addr = '0;
  logic [63:0] wide_wdata = '0;
  logic [63:0] wide_rdata;
  logic        narrow_ce = 1'b0;
  logic        narrow_we = 1'b0;
  logic [7:0]  narrow_addr = '0;
  logic [31:0] narrow_wdata = '0;
  logic [31:0] narrow_rdata;

  sram_bank u_wide (
    .clk         (clk),
    .test_enable (model_test_enable),
    .ce          (wide_ce),
    .we          (wide_we),
    .addr        (wide_addr),
    .wdata       (wide_wdata),
    .rdata       (wide_rdata)
  );

  sram_twiddle u_narrow (
    .clk         (clk),
    .test_enable (model_test_enable),
    .ce          (narrow_ce),
    .we          (narrow_we),
    .addr        (narrow_addr),
    .wdata       (narrow_wdata),
    .rdata       (narrow_rdata)
  );

  always #0.5 clk = ~clk;

  // Cycle n runs from the rising edge at n - 0.5 ns to the one at n + 0.5 ns.
  function automatic int cycle();
    return int'($floor($realtime));
  endfunction

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle(), message);
  endfunction

  // Inputs change at the falling edge, so that no simulator can see them
  // in the same time step as the rising edge that samples them.
  task automatic next_cycle();
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Resets and synchronizer
  // ------------------------------------------------------------------

  // rst must stay high for exactly high_edges rising edges after now
  task automatic expect_reset_edges(int high_edges);
    for (int edge_count = 1; edge_count <= high_edges + 1; edge_count++) begin
      next_cycle();
      if (edge_count <= high_edges && rst !== 1'b1) begin
        fail($sformatf("rst low after %0d edges, expected high for %0d", edge_count, high_edges));
      end
      if (edge_count > high_edges && rst !== 1'b0) begin
        fail($sformatf("rst still high after %0d edges", edge_count));
      end
    end
  endtask

  task automatic check_resets();
    // assertion without a clock edge
    #0.2;
    if (rst_n_sync !== 1'b0) begin
      fail("rst_n_sync not cleared at once");
    end
    repeat (4) next_cycle();
    if (rst !== 1'b1) begin
      fail("rst not high three edges after rst_n fell");
    end

    // release on the fifth edge
    rst_n = 1'b1;
    expect_reset_edges(4);

    // assertion in mid-cycle, rst after the third edge
    #0.2;
    rst_n = 1'b0;
    #0.1;
    if (rst_n_sync !== 1'b0) begin
      fail("rst_n_sync not cleared in mid-cycle");
    end
    next_cycle();
    next_cycle();
    if (rst !== 1'b0) begin
      fail("rst high before the third edge");
    end
    next_cycle();
    if (rst !== 1'b1) begin
      fail("rst low after the third edge");
    end
    rst_n = 1'b1;
    expect_reset_edges(4);

    // scan mode takes the reset from the pin
    test_mode = 1'b1;
    rst_n     = 1'b0;
    #0.1;
    if (rst_n_sync !== 1'b0 || u_reset_sync.stage2 !== 1'b1) begin
      fail("test mode did not bypass the synchronizer");
    end
    rst_n = 1'b1;
    #0.1;
    if (rst_n_sync !== 1'b1) begin
      fail("rst_n_sync does not follow rst_n in test mode");
    end
    test_mode = 1'b0;
    next_cycle();
  endtask

  task automatic check_sync();
    logic older;
    older = 1'b0;
    for (int count = 0; count < 40; count++) begin
      if (count >= 2 && sync_q !== older) begin
        fail("sync_bit q is not d of two edges before");
      end
      older  = sync_d;
      sync_d = 1'($urandom);
      next_cycle();
    end
  endtask

  // ------------------------------------------------------------------
  // SRAM models
  // ------------------------------------------------------------------

  task automatic check_models();
    logic probe;
    bit   four_state;
    probe      = 1'bx;
    four_state = $isunknown(probe);

    wide_ce    = 1'b1;
    wide_we    = 1'b1;
    wide_addr  = 8'd5;
    wide_wdata = 64'h0f0f_0000_1234_5678;
    narrow_ce    = 1'b1;
    narrow_we    = 1'b1;
    narrow_addr  = 8'd9;
    narrow_wdata = 32'h0f0f_1234;
    next_cycle();
    wide_wdata   = 64'hf0f0_0000_8765_4321;
    narrow_wdata = 32'hf0f0_4321;
    next_cycle();
    if (wide_rdata !== 64'h0f0f_0000_1234_5678 || narrow_rdata !== 32'h0f0f_1234) begin
      fail("a write does not return the old contents");
    end
    wide_we   = 1'b0;
    narrow_we = 1'b0;
    next_cycle();
    if (wide_rdata !== 64'hf0f0_0000_8765_4321 || narrow_rdata !== 32'hf0f0_4321) begin
      fail("a write does not replace the old contents");
    end

    // CE low stops the wrapper's clock, so the read data holds
    wide_ce   = 1'b0;
    narrow_ce = 1'b0;
    next_cycle();
    next_cycle();
    if (wide_rdata !== 64'hf0f0_0000_8765_4321 || narrow_rdata !== 32'hf0f0_4321) begin
      fail("read data changed while the SRAM is disabled");
    end

    // the test enable clocks a disabled SRAM, whose model then drives X
    model_test_enable = 1'b1;
    next_cycle();
    if (four_state && (!$isunknown(wide_rdata) || !$isunknown(narrow_rdata))) begin
      fail("read data known while the SRAM is disabled and clocked");
    end
    model_test_enable = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Bank pair traffic
  // ------------------------------------------------------------------

  typedef struct {
    int          due;
    bit          read [2];
    logic [47:0] word [2];
    bit          known [2];
  } read_t;

  logic [47:0] memory_model [2][256];
  bit          written [2][256];
  logic [47:0] expected_rdata [2];
  bit          expected_known [2];
  read_t       pending[$];
  int          reads_checked = 0;

  // Read registers load on the third edge after the address, each only
  // when its own bank was read, and bank_returning is high in the cycle
  // before that edge.
  task automatic drive_traffic(int cycles, int write_percent, int read_percent);
    for (int count = 0; count < cycles; count++) begin
      bit         write;
      bit   [1:0] read;
      logic [1:0] returning;
      int         address;

      // check the read registers of this cycle
      while (pending.size() > 0 && pending[0].due == cycle()) begin
        read_t landed;
        landed = pending.pop_front();
        for (int bank = 0; bank < 2; bank++) begin
          if (landed.read[bank]) begin
            expected_rdata[bank] = landed.word[bank];
            expected_known[bank] = landed.known[bank];
          end
        end
      end
      returning = 2'b00;
      foreach (pending[index]) begin
        if (pending[index].due == cycle() + 1) begin
          returning = {pending[index].read[1], pending[index].read[0]};
        end
      end
      if (bank_returning !== returning) begin
        fail($sformatf("bank_returning %b, expected %b", bank_returning, returning));
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (expected_known[bank] && bank_rdata[bank] !== expected_rdata[bank]) begin
          fail($sformatf("bank %0d read %h, expected %h", bank, bank_rdata[bank], expected_rdata[bank]));
        end
        if (expected_known[bank]) begin
          reads_checked++;
        end
      end

      // next request
      write = $urandom_range(99) < write_percent;
      read[0] = $urandom_range(99) < read_percent;
      read[1] = $urandom_range(99) < read_percent;
      bank_we    = write ? 2'($urandom_range(3, 1)) : 2'b00;
      bank_waddr = 8'($urandom_range(138));
      bank_wdata = 48'({$urandom, $urandom});
      bank_re    = read;
      address    = $urandom_range(138);
      bank_raddr = 8'(address);
      if (read != 2'b00 && !write) begin
        read_t request;
        request.due = cycle() + 3;
        for (int bank = 0; bank < 2; bank++) begin
          request.read[bank]  = read[bank];
          request.word[bank]  = memory_model[bank][address];
          request.known[bank] = written[bank][address];
        end
        pending.push_back(request);
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_we[bank]) begin
          memory_model[bank][bank_waddr] = bank_wdata;
          written[bank][bank_waddr]      = 1'b1;
        end
      end
      next_cycle();
    end
    bank_we = '0;
    bank_re = '0;
  endtask

  task automatic check_upper_bits();
    for (int address = 0; address < 139; address++) begin
      if (written[0][address] && dut.g_bank[0].u_bank.u_sram.memory[address][63:48] !== 16'h0000) begin
        fail($sformatf("bank 0 word %0d has upper bits set", address));
      end
      if (written[1][address] && dut.g_bank[1].u_bank.u_sram.memory[address][63:48] !== 16'h0000) begin
        fail($sformatf("bank 1 word %0d has upper bits set", address));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    next_cycle();
    check_resets();
    check_sync();
    check_models();

    // fill, then mixed traffic with collisions
    drive_traffic(600, 80, 0);
    drive_traffic(3000, 30, 60);
    drive_traffic(20, 0, 0);
    check_upper_bits();

    // the banks keep their words across a core reset
    rst_n = 1'b0;
    repeat (8) next_cycle();
    rst_n = 1'b1;
    repeat (6) next_cycle();
    drive_traffic(500, 0, 100);
    drive_traffic(10, 0, 0);

    $display("bank_pair_tb: seed %0d, %0d read words checked, %0d errors", seed, reads_checked, errors);
    if (errors == 0 && reads_checked > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
