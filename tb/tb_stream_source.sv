// ----------------------------------------------------------------------
// tb_stream_source.sv   Valid and ready source with per-beat gaps
// ----------------------------------------------------------------------

module tb_stream_source #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             ready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] queue_data[$];
  int               queue_gap[$];
  logic [WIDTH-1:0] accepted_data[$];
  longint           accepted_edge[$];

  logic             valid_reg = 1'b0;
  logic [WIDTH-1:0] data_reg = '0;
  int               gap_left = -1;
  longint           edge_count = 0;
  int               accepted = 0;
  bit               paused = 1'b0;

  // the front end and the detector share the core reset
  assign valid = valid_reg && rst_n;
  assign data = data_reg;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      queue_data.delete();
      queue_gap.delete();
      gap_left = -1;
      valid_reg <= 1'b0;
    end else begin
      if (valid_reg && ready) begin
        accepted++;
        accepted_data.push_back(data_reg);
        accepted_edge.push_back(edge_count);
      end

      if (!valid_reg || ready) begin
        if (queue_data.size() > 0 && !paused) begin
          if (gap_left < 0) begin
            gap_left = queue_gap[0];
          end
          if (gap_left > 0) begin
            gap_left--;
            valid_reg <= 1'b0;
          end else begin
            valid_reg <= 1'b1;
            data_reg <= queue_data.pop_front();
            void'(queue_gap.pop_front());
            gap_left = -1;
          end
        end else begin
          valid_reg <= 1'b0;
        end
      end
    end
  end

  task automatic push(input logic [WIDTH-1:0] beat, input int gap);
    queue_data.push_back(beat);
    queue_gap.push_back(gap);
  endtask

  function automatic bit idle();
    return queue_data.size() == 0 && !valid_reg;
  endfunction

  task automatic wait_idle();
    while (!idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic clear_log();
    accepted_data.delete();
    accepted_edge.delete();
  endtask

endmodule
