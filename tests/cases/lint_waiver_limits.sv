// ----------------------------------------------------------------------
// lint_waiver_limits.sv   Waived warnings outside their files
// ----------------------------------------------------------------------

module lint_waiver_limits (
  input  logic        clk,
  input  logic        scan_in,
  input  logic [15:0] root_product0,
  output logic [7:0]  product_low,
  output logic        armed
);

  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= 1'b1;
  end

  assign armed       = checks_armed;
  assign product_low = root_product0[7:0];

endmodule
