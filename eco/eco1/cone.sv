// ----------------------------------------------------------------------
// cone.sv   Priority-first choice in front of the next-index register
// ----------------------------------------------------------------------

// The find-first over the eligible vector becomes a choice between the
// existing find-first over all stored candidates not yet started, and a
// new one over those among them that carry the priority flag. Register
// outputs come in the polarity that the scan flops give (QN).
module eco1_cone (
  input  logic [31:0] valid_n,
  input  logic [31:0] started_n,
  input  logic [31:0] priority_n,
  input  logic [4:0]  index_base,
  output logic [4:0]  index
);

  logic [31:0] eligible_priority;
  logic [31:0] lowest;
  logic [4:0]  index_priority;

  assign eligible_priority = ~valid_n & started_n & ~priority_n;
  assign lowest            = eligible_priority & (~eligible_priority + 32'd1);

  always_comb begin
    index_priority = '0;
    for (int position = 0; position < 32; position++) begin
      if (lowest[position]) begin
        index_priority = index_priority | 5'(position);
      end
    end
  end

  assign index = |eligible_priority ? index_priority : index_base;

endmodule
