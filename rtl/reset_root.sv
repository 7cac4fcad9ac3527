// ----------------------------------------------------------------------
// reset_root.sv   Plain reset stages and the reset tree root
// ----------------------------------------------------------------------

module reset_root (
  input  logic clk,
  input  logic rst_n_sync,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_sync;
    stage2 <= stage1;
    rst    <= !stage2;
  end

endmodule
