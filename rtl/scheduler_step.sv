// ----------------------------------------------------------------------
// scheduler_step.sv   Phase step of a bin and zoom offset
// ----------------------------------------------------------------------

module scheduler_step (
  input  logic        clk,
  input  logic [7:0]  bin,
  input  logic [4:0]  offset,
  output logic [23:0] step
);

  localparam logic [7:0]  SUBCARRIERS = 8'd139;
  localparam logic [11:0] FREQUENCIES = 12'd1112;

  // round(j 2^24 / 1112) = (j * 1977538899 + 2^16) >> 17 for every j below
  // 1112. The constant is split in two halves to keep each multiply short.
  localparam logic [15:0] SCALE_LOW  = 16'd55635;
  localparam logic [14:0] SCALE_HIGH = 15'd30174;

  // ------------------------------------------------------------------
  // Frequency index
  // ------------------------------------------------------------------

  logic [7:0]         bin_mod;
  logic [4:0]         offset_q;
  logic signed [11:0] index_raw;
  logic [10:0]        index;

  always_ff @(posedge clk) begin
    bin_mod  <= (bin >= SUBCARRIERS) ? bin - SUBCARRIERS : bin;
    offset_q <= offset;
  end

  assign index_raw = $signed({1'b0, bin_mod, 3'b000}) + 12'($signed(offset_q));

  always_ff @(posedge clk) begin
    if (index_raw < 0) begin
      index <= 11'(index_raw + $signed(FREQUENCIES));
    end else if (index_raw >= $signed(FREQUENCIES)) begin
      index <= 11'(index_raw - $signed(FREQUENCIES));
    end else begin
      index <= 11'(index_raw);
    end
  end

  // ------------------------------------------------------------------
  // Scale and round
  // ------------------------------------------------------------------

  logic [26:0] part_low;
  logic [24:0] part_high;

  always_ff @(posedge clk) begin
    part_low  <= 27'(index) * 27'(SCALE_LOW);
    part_high <= 25'(index) * 25'(SCALE_HIGH);
  end

  always_ff @(posedge clk) begin
    step <= 24'(({part_high, 16'h0000} + 41'(part_low) + 41'h1_0000) >> 17);
  end

endmodule
