// ----------------------------------------------------------------------
// cursor.sv   Start of a candidate only in a lane of its round
// ----------------------------------------------------------------------

// Sits in front of the data pins of the layout cursor's valid and
// next-used registers. Where the current candidate takes its last zoom job
// and hands the cursor to the next candidate to start, the base sets
// next-used and keeps the cursor valid, which shows in the registers'
// existing next states as next-used rising while the cursor is valid. In
// the round's last lane (lane 5 of the six-lane layout) the change clears
// both next states instead, so that a later round chooses the candidate.
//
// Register outputs come in the polarity that the scan flops give (QN). The
// valid register's next state comes in inverted, as the base builds it,
// so that it passes one gate.
module eco1_cursor (
  input  logic       next_used_base,
  input  logic       cur_valid_base_n,
  input  logic       next_used_n,
  input  logic       cur_valid_n,
  input  logic [2:0] lane_n,
  output logic       next_used_d,
  output logic       cur_valid_d
);

  localparam logic [2:0] LANE_LAST = 3'd5;

  logic hand_over_last;

  assign hand_over_last = next_used_n && !cur_valid_n && ~lane_n == LANE_LAST;
  assign next_used_d    = next_used_base && !hand_over_last;
  assign cur_valid_d    = !(cur_valid_base_n || (next_used_base && hand_over_last));

endmodule
