// ----------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.v   Behavioural model of the clock gate cell
// ----------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
