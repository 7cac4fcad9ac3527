// ----------------------------------------------------------------------
// cone.sv   Rounding and saturation at the window, for the layout change
// ----------------------------------------------------------------------

// Takes the window's existing 12-bit slice and range test, and adds the
// round bit, the carry past +2047 and the saturation choice in front of the
// truncation register. Register outputs come in the polarity that the scan
// flops give (QN).
module eco2_cone (
  input  logic [11:0] shifted,
  input  logic        outside_n,
  input  logic [35:0] half_n,
  input  logic [4:0]  window_n,
  output logic [11:0] truncated_d
);

  logic [35:0] half;
  logic [4:0]  window;
  logic        round_bit;
  logic        carry;

  assign half   = ~half_n;
  assign window = ~window_n;

  always_comb begin
    round_bit = 1'b0;
    for (int position = 1; position < 32; position++) begin
      if (window == 5'(position)) begin
        round_bit = half[position - 1];
      end
    end
  end

  assign carry = round_bit && shifted == 12'h7ff;

  always_comb begin
    if (!outside_n) begin
      truncated_d = half[35] ? 12'h800 : 12'h7ff;
    end else if (carry) begin
      truncated_d = 12'h7ff;
    end else begin
      truncated_d = shifted + 12'(round_bit);
    end
  end

endmodule
