// ----------------------------------------------------------------------
// reset_sync.sv   Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // scan holds the clear off and drives the reset from the pin
  assign clear_n = rst_n || test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
