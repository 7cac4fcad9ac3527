// ----------------------------------------------------------------------
// tb_result_sink.sv   Result stream consumer and stability checker
// ----------------------------------------------------------------------

module tb_result_sink (
  input  logic        clk,
  input  logic        active,
  input  logic        valid,
  input  logic [63:0] data,
  input  logic        last,
  output logic        ready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int DELAY  = 2;

  int          mode = ALWAYS;
  int          ready_percent = 50;
  int          delay = 0;
  int unsigned random_state = 32'h1234_5678;

  int          errors = 0;
  longint      edge_count = 0;
  logic        ready_reg = 1'b1;
  logic        waiting = 1'b0;
  logic [63:0] waiting_data = '0;
  logic        waiting_last = 1'b0;
  int          stall_run = 0;
  int          longest_stall = 0;
  longint      stall_cycles = 0;

  logic [63:0] beat_data[$];
  logic        beat_last[$];
  longint      beat_edge[$];

  assign ready = ready_reg;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR %0t results: %s", $time, message);
  endtask

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  always @(posedge clk) begin
    edge_count++;

    // AXI4-Stream: a beat offered stays, unchanged, until taken
    if (active && waiting) begin
      if (!valid) begin
        fail("res_tvalid fell before the beat was accepted");
      end else if (data !== waiting_data || last !== waiting_last) begin
        fail($sformatf("beat changed while waiting: %h/%0d to %h/%0d", waiting_data, waiting_last, data, last));
      end
    end
    waiting = active && valid && !ready_reg;

    if (active && valid && ready_reg) begin
      beat_data.push_back(data);
      beat_last.push_back(last);
      beat_edge.push_back(edge_count);
    end
    waiting_data = data;
    waiting_last = last;

    if (active && valid && !ready_reg) begin
      stall_run++;
      stall_cycles++;
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
    end else begin
      stall_run = 0;
    end

    // next ready
    case (mode)
      RANDOM: ready_reg <= (draw() % 100) < ready_percent;
      DELAY: ready_reg <= stall_run >= delay;
      default: ready_reg <= 1'b1;
    endcase
  end

  // DELAY keeps every beat waiting for the given number of cycles
  task automatic set_mode(input int new_mode, input int percent, input int cycles);
    mode = new_mode;
    ready_percent = percent;
    delay = cycles;
  endtask

endmodule
