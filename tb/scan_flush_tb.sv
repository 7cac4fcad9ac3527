// ----------------------------------------------------------------------
// scan_flush_tb.sv   Scan flush through every chain of a netlist
// ----------------------------------------------------------------------

module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 17;
  localparam int MARKER_BITS = 16;
  localparam int MAX_CYCLES  = 4096;
  localparam int SLACK       = 64;

  logic              shift_clock;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // ------------------------------------------------------------------
  // Netlist in shift mode
  // ------------------------------------------------------------------

  // Both clocks run from one 10 ns source, so chain 16 shifts on the same
  // edges as the others.
  elster_prach dut (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .ring_clk       (shift_clock),
    .ring_rst_n     (1'b1),
    .samp_tdata     (32'd0),
    .samp_tdest     (4'd0),
    .samp_tvalid    (1'b0),
    .samp_tlast     (1'b0),
    .samp_tready    (),
    .cand_valid     (1'b0),
    .cand_ready     (),
    .cand_data      (12'd0),
    .res_tdata      (),
    .res_tvalid     (),
    .res_tlast      (),
    .res_tready     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (51'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    shift_clock = 1'b0;
    forever #5.0 shift_clock = ~shift_clock;
  end

  // ------------------------------------------------------------------
  // Chain file
  // ------------------------------------------------------------------

  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  int    chain_inversions [CHAINS];
  int    flops_listed [CHAINS];
  bit    chain_seen [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    string line;
    string clock_name;
    int    chain;
    int    length;
    int    inversions;
    int    position;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open chain file %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if ($sscanf(line, "chain %d %s %d %d", chain, clock_name, length, inversions) == 4) begin
        if (chain < 0 || chain >= CHAINS || chain_seen[chain]) begin
          $fatal(1, "chain file lists chain %0d out of range or twice", chain);
        end
        chain_seen[chain]       = 1'b1;
        chain_clock[chain]      = clock_name;
        chain_length[chain]     = length;
        chain_inversions[chain] = inversions;
      end else if ($sscanf(line, "flop %d %d", chain, position) == 2) begin
        if (chain < 0 || chain >= CHAINS || position != flops_listed[chain]) begin
          $fatal(1, "chain file lists flop %0d of chain %0d out of order", position, chain);
        end
        flops_listed[chain]++;
      end
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      if (!chain_seen[index]) begin
        $fatal(1, "chain file has no chain %0d", index);
      end
      if (flops_listed[index] != chain_length[index]) begin
        $fatal(1, "chain file gives chain %0d a length of %0d but lists %0d flops", index,
               chain_length[index], flops_listed[index]);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Shift pattern
  // ------------------------------------------------------------------

  // Every chain gets 0011 repeated, long enough to flush it, then its own
  // marker, then 0011 again. The marker holds runs of three, which 0011
  // never has, and the chain number, so a chain joined to the wrong port
  // shows up as well as one of the wrong length.
  int preamble;

  function automatic logic [MARKER_BITS-1:0] marker(input logic [4:0] number);
    return {6'b111000, number, ~number};
  endfunction

  function automatic logic stream_bit(input logic [4:0] number, input int cycle);
    logic [MARKER_BITS-1:0] pattern;
    if (cycle >= preamble && cycle < preamble + MARKER_BITS) begin
      pattern = marker(number);
      return pattern[MARKER_BITS - 1 - (cycle - preamble)];
    end
    return cycle % 4 >= 2;
  endfunction

  // ------------------------------------------------------------------
  // Flush and compare
  // ------------------------------------------------------------------

  logic [MAX_CYCLES-1:0] observed [CHAINS];

  initial begin
    string                  path;
    int                     longest;
    int                     cycles;
    int                     measured;
    bit                     measured_parity;
    bit                     expected_parity;
    int                     mismatches;
    int                     passed;
    int                     failed;
    bit                     chain_passed;
    logic [MARKER_BITS-1:0] window;
    logic                   expected_bit;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain file given (+chains=PATH)");
    end
    read_chains(path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    preamble = (longest + 3) / 4 * 4;
    cycles   = preamble + MARKER_BITS + longest + SLACK;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
    end

    // sample before each edge, change the inputs half a period ahead of it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain]         = stream_bit(5'(chain), cycle);
      end
      @(posedge shift_clock);
      @(negedge shift_clock);
    end

    $display("%5s  %8s  %6s  %10s  %8s  %6s  %10s  %s", "chain", "clock", "length", "inversions",
             "measured", "parity", "mismatches", "result");
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_parity = chain_inversions[chain][0];

      // marker search, in either polarity
      measured        = -1;
      measured_parity = 0;
      for (int cycle = preamble; cycle + MARKER_BITS <= cycles && measured < 0; cycle++) begin
        for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
          window[MARKER_BITS - 1 - bit_index] = observed[chain][cycle + bit_index];
        end
        if (window === marker(5'(chain))) begin
          measured = cycle - preamble;
        end else if (window === ~marker(5'(chain))) begin
          measured        = cycle - preamble;
          measured_parity = 1;
        end
      end

      // every bit from the first that has passed the whole chain
      mismatches = 0;
      for (int cycle = chain_length[chain]; cycle < cycles; cycle++) begin
        expected_bit = stream_bit(5'(chain), cycle - chain_length[chain]) ^ expected_parity;
        if (observed[chain][cycle] !== expected_bit) begin
          mismatches++;
        end
      end

      chain_passed = measured == chain_length[chain] && measured_parity == expected_parity
                     && mismatches == 0;
      if (chain_passed) begin
        passed++;
      end else begin
        failed++;
      end
      $display("%5d  %8s  %6d  %10d  %8s  %6s  %10d  %s", chain, chain_clock[chain], chain_length[chain],
               chain_inversions[chain], measured < 0 ? "none" : $sformatf("%0d", measured),
               measured < 0 ? "-" : measured_parity ? "odd" : "even", mismatches,
               chain_passed ? "pass" : "FAIL");
    end

    if (failed > 0) begin
      $error("%0d chains do not shift as the chain file states", failed);
    end
    $display("scan flush: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
