// ----------------------------------------------------------------------
// fakeram7_256x32.v   Behavioural model of the 256x32 twiddle table SRAM
// ----------------------------------------------------------------------

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] memory [0:255];
  integer    entry;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 32'bx;
    end else begin
      // write
      if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
        memory[addr_in] <= wd_in;
      end else if (we_in !== 1'b0 && ^addr_in !== 1'bx) begin
        memory[addr_in] <= 32'bx;
      end else if (we_in !== 1'b0) begin
        for (entry = 0; entry < 256; entry = entry + 1) begin
          memory[entry] <= 32'bx;
        end
      end

      // read, old contents on a write
      if (ce_in === 1'b1 && ^addr_in !== 1'bx) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 32'bx;
      end
    end
  end

endmodule
