// ----------------------------------------------------------------------
// cone.sv   Priority-first choice in front of the next-index register
// ----------------------------------------------------------------------

// The find-first over the eligible vector becomes a choice between the
// existing find-first over all stored candidates not yet started, and a
// new one over those among them that carry the priority flag. Register
// outputs come in the polarity that the scan flops give (QN).
//
// The new find-first is a tree of pairs, five levels deep, so that the
// cone meets its delay on the spare cells' small gates.
module eco1_cone (
  input  logic [31:0] valid_n,
  input  logic [31:0] started_n,
  input  logic [31:0] priority_n,
  input  logic [4:0]  index_base,
  output logic [4:0]  index
);

  logic [31:0]      eligible_priority;
  logic [15:0]      any_1;
  logic [15:0]      index_1;
  logic [7:0]       any_2;
  logic [7:0][1:0]  index_2;
  logic [3:0]       any_3;
  logic [3:0][2:0]  index_3;
  logic [1:0]       any_4;
  logic [1:0][3:0]  index_4;
  logic             any_5;
  logic [4:0]       index_5;

  assign eligible_priority = ~valid_n & started_n & ~priority_n;

  // each node keeps the lower half when it holds an eligible entry
  always_comb begin
    for (int node = 0; node < 16; node++) begin
      any_1[node]   = eligible_priority[2 * node] | eligible_priority[2 * node + 1];
      index_1[node] = ~eligible_priority[2 * node];
    end
    for (int node = 0; node < 8; node++) begin
      any_2[node]   = any_1[2 * node] | any_1[2 * node + 1];
      index_2[node] = any_1[2 * node] ? {1'b0, index_1[2 * node]} : {1'b1, index_1[2 * node + 1]};
    end
    for (int node = 0; node < 4; node++) begin
      any_3[node]   = any_2[2 * node] | any_2[2 * node + 1];
      index_3[node] = any_2[2 * node] ? {1'b0, index_2[2 * node]} : {1'b1, index_2[2 * node + 1]};
    end
    for (int node = 0; node < 2; node++) begin
      any_4[node]   = any_3[2 * node] | any_3[2 * node + 1];
      index_4[node] = any_3[2 * node] ? {1'b0, index_3[2 * node]} : {1'b1, index_3[2 * node + 1]};
    end
    any_5   = any_4[0] | any_4[1];
    index_5 = any_4[0] ? {1'b0, index_4[0]} : {1'b1, index_4[1]};
  end

  assign index = any_5 ? index_5 : index_base;

endmodule
