# ----------------------------------------------------------------------
# settings.tcl   Layout settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------

set flow_threads 4
set flow_site    asap7sc7p5t

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# L outline: H = a W, less a north-east notch of nw W by nh H
set floorplan_utilization  0.46
set floorplan_aspect       0.5
set floorplan_notch_width  0.45
set floorplan_notch_height 0.5

# Eight rows, so that the core's corners lie on the row grid (0.27 um) and
# on the M4 tracks (0.048 um) that the SRAM pins need.
set floorplan_margin 2.16

# H is rounded up to two rows, which puts the notch on a row edge. That
# adds at most 0.7% to the core, or 0.3 points of utilization.
set floorplan_height_step           0.54

# The die is fixed at release 1.3's outline (348.84 by 174.42 um), so that
# every copy drops into the same slot. The height from the cell area is
# still worked out and reported; an empty value takes it instead.
set floorplan_height 174.42

set floorplan_utilization_tolerance 0.005

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macro_bank_master  fakeram_256x64
set macro_table_master fakeram7_256x32

# pair index, then bank index as the name's last number
set macro_pair_pattern {g_pair\[(\d+)\].*\D(\d+)\D*$}
set macro_lane_pattern {g_lane\[(\d+)\]}

set macro_pair_channel 16.2

# Banks that stand back to back keep this gap between their M1 to M4
# obstructions, which fill the whole macro. Wide M4 needs 0.072 um to any
# other metal, more than M1 to M3 need, and abutted banks left 0.020 um.
set macro_back_gap 0.072

# edge, span (fractions of W), pairs from west to east
set macro_bank_rows {
  {north {0.06 0.50} {0 1 2}}
  {south {0.06 0.50} {3 4 5}}
  {south {0.58 0.88} {6 7}}
}

# x from, x to, y from, y to (fractions of W and H)
set macro_lane_box {0.12 0.55 0.25 0.75}

# Rows keep this far from every macro, which leaves 14 um of rows in a
# pair's channel, the least that still gets taps.
set macro_halo 1.08

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_master   TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Clusters stand on a square grid over the rows of the L, so that no cell
# is more than the half diagonal (17.7 um) from a grid point. A grid point
# on a macro moves to the nearest rows, or is dropped if none lie within
# 0.8 of a pitch.
set spare_pitch 25.0

set spare_tie_master  TIELOx1_ASAP7_75t_L
set spare_flop_master SDFHx1_ASAP7_75t_L
set spare_cluster_flops 2

# master, count in each cluster
set spare_cluster_mix {
  INVx2_ASAP7_75t_L      1
  BUFx2_ASAP7_75t_L      1
  NAND2x1_ASAP7_75t_L    1
  NAND3x1_ASAP7_75t_L    1
  NOR2x1_ASAP7_75t_L     1
  NOR3x1_ASAP7_75t_L     1
  AOI21x1_ASAP7_75t_L    1
  OAI21x1_ASAP7_75t_L    1
  AO22x1_ASAP7_75t_L     1
  OA22x2_ASAP7_75t_L     1
  XOR2x1_ASAP7_75t_L     1
  XNOR2x1_ASAP7_75t_L    1
  MAJx2_ASAP7_75t_L      1
}

# Each bank stands at the centre of the registers of a late change's cone
# and holds 1.5 times that cone's cells of each type, mapped to the spare
# masters alone (130 cells for the priority cone, 106 for the rounding
# cone), and six buffers for repair.
#
# name, register patterns, master and count
set spare_banks {
  {scheduler
    {u_scheduler.entry_valid* u_scheduler.entry_started* u_scheduler.entry_priority* u_scheduler.next_index*}
    {
      INVx2_ASAP7_75t_L     39
      BUFx2_ASAP7_75t_L      6
      NAND2x1_ASAP7_75t_L   20
      NAND3x1_ASAP7_75t_L    5
      NOR2x1_ASAP7_75t_L    53
      NOR3x1_ASAP7_75t_L    15
      AOI21x1_ASAP7_75t_L   26
      OAI21x1_ASAP7_75t_L   20
      AO22x1_ASAP7_75t_L    20
    }}
  {combine
    {u_combine.truncated* u_combine.half* u_combine.window_q*}
    {
      INVx2_ASAP7_75t_L     27
      BUFx2_ASAP7_75t_L      6
      NAND2x1_ASAP7_75t_L   27
      NAND3x1_ASAP7_75t_L    3
      NOR2x1_ASAP7_75t_L    20
      NOR3x1_ASAP7_75t_L     3
      AOI21x1_ASAP7_75t_L   18
      OAI21x1_ASAP7_75t_L   17
      AO22x1_ASAP7_75t_L    18
      OA22x2_ASAP7_75t_L    20
      XOR2x1_ASAP7_75t_L     5
      XNOR2x1_ASAP7_75t_L    3
    }}
}

# ----------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------

# Decap takes this share of every free gap of four sites or more, from its
# west end, before the detailed route. The rest stays plain fill, so that
# a change on all layers can still place cells without removing decap.
set decap_share   0.5
set decap_masters {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                   DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set pdn_power     VDD
set pdn_ground    VSS
set pdn_pin_layer M9

# Strap pitches for 3% drop (21 mV of 0.7 V) on each rail. The banks draw
# 3 mW on 702 um2, 6.1 uA/um2 at 0.7 V, twice the block's mean (16 banks,
# 4 tables at 2.69 mW and an estimated 35 mW of logic over 45,900 um2).
# Each layer is a uniformly loaded strap of pitch p fed every L by the
# layer above, which drops J p r L^2 / 8, and M9 is fed every 50 um along
# each strap by the SoC's grid. At the banks' density:
#
#   layer   width  p     L     r (ohm/um)  drop (mV)
#   M1, M2  0.018  0.54   5.4  27.9         0.3
#   M5      0.120  5.4    5.4   3.86        0.5
#   M6      0.288  5.4   10     1.32        0.6
#   M7      0.544  10    10     0.74        0.6
#   M8      1.600  10    20     0.21        0.7
#   M9      1.600  20    50     0.25        9.5
#                                          12.2
#
# M9, its pitch and its feed points are the SoC's supply pins and stay.
# At 1.1 GHz the drop with every SRAM gate held open was estimated at
# 2.99% on VDD with M7 and M8 at a 20 um pitch (18.3 mV above), so both
# are taken to 10 um. M8 carries power alone. M7's straps then cover 15%
# of the layer, against 7.7% before.
#
# layer, width, spacing, pitch, offset (um)
set pdn_straps {
  {M5 0.120 0.072  5.4 0.300}
  {M6 0.288 0.096  5.4 0.513}
  {M7 0.544 0.448 10.0 2.000}
  {M8 1.600 1.600 10.0 2.000}
  {M9 1.600 1.600 20.0 5.000}
}

# pdngen packs these cuts closer than the kit's rules allow
set pdn_cut_pitch {
  {M6 M7 0.078}
  {M8 M9 0.114}
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_length           0.084
set pin_width            0.024
set pin_track            0.048
set pin_track_offset     0.012

# ports, edge, span (fractions of the edge's bounding box)
set pin_groups {
  {{samp_*}            left   0.25 0.75}
  {{res_* clk rst_n}   bottom 0.50 0.58}
  {{ring_*}            bottom 0.88 1.00}
  {{scan_*}            bottom 0.00 1.00}
  {{cand_*}            notch  0.00 0.00}
}

# candidates beside the notch's inside corner
set pin_notch_span  24.0
set pin_notch_pitch 0.96

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock plan (Elster-PRACH specification, section 5.4). Each group is a
# tap and the name prefixes of its sinks. Spare flops and the reset
# synchronizers join the group of the nearest named sink.
set clock_groups {
  {ingest       ingest  {u_ingest.}}
  {pair_0       north   {g_pair[0].}}
  {pair_1       north   {g_pair[1].}}
  {pair_2       north   {g_pair[2].}}
  {pair_3       south   {g_pair[3].}}
  {pair_4       south   {g_pair[4].}}
  {pair_5       south   {g_pair[5].}}
  {pair_6       south   {g_pair[6].}}
  {pair_7       south   {g_pair[7].}}
  {lane_0       lanes   {g_lane[0].}}
  {lane_1       lanes   {g_lane[1].}}
  {lane_2       lanes   {g_lane[2].}}
  {lane_3       lanes   {g_lane[3].}}
  {lane_4       lanes   {g_lane[4].}}
  {lane_5       lanes   {g_lane[5].}}
  {scheduler    lanes   {u_scheduler.}}
  {combine_fit  east    {u_combine. u_fit.}}
  {ring_core    east    {u_ring_node.}}
}

# Groups that exchange short paths, and the largest clock delay below
# their deepest common node at FF, in ps. The builder parts them three
# nets below the pin, where base 1.6 has 40.5 ps of insertion.
set clock_exchanges {
  {scheduler    lane_*       175}
  {lane_*       combine_fit  175}
}

# An SRAM's clock gate hangs on the net this many levels above the leaf of
# its own group nearest its clock pin (1 is the leaf buffer's input), and
# up to the limit where its floor needs an earlier clock. A buffer drives
# the SRAM's pin behind the gate.
set sram_gate_level       2
set sram_gate_level_limit 6
array set clock_masters {
  feed  BUFx4f_ASAP7_75t_L
  sram  BUFx6f_ASAP7_75t_L
}

# Trim cells behind an SRAM's gate bring its worst input hold slack, before
# repair, down to the aim. One is added a round while the slack exceeds
# the aim by more than the tolerance, half a trim cell's delay at FF.
set clock_sram_aim       12.0
set clock_trim_master    BUFx2_ASAP7_75t_L
set clock_trim_tolerance 4.5
set clock_trim_rounds    8

# Clock gates of units with port registers, kept no earlier than the mean
# arrival at FF by more than the trim tolerance
set clock_port_gates {u_fit.u_clock_gate.u_icg}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set route_signal_layers {M2 M7}
set route_clock_layers  {M4 M7}

# A late change routes its nets on M2 to M5 alone, so that V5 and every
# layer above it stay as the base layers left them.
set eco_route_layers {M2 M5}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_core_clock  clk
set scan_core_chains 16
set scan_ring_clock  ring_clk
set scan_ring_chain  16
set scan_enable_port scan_en

# transparent while the clock is low
set scan_lockup_master DLLx1_ASAP7_75t_L

# Hold cells' rising delay at FF (ps), with 10 ps of input slew and
# 0.72 fF of load, from the kit's Liberty. A string of them is merged into
# the first of the merge masters whose delay covers the string's.
set hold_cell_delays {
  HB1xp67_ASAP7_75t_L   12.5
  HB2xp67_ASAP7_75t_L   18.2
  HB3xp67_ASAP7_75t_L   24.5
  HB4xp67_ASAP7_75t_L   31.6
  BUFx2_ASAP7_75t_L     14.1
  HB1xp67_ASAP7_75t_SL  10.9
  HB2xp67_ASAP7_75t_SL  16.2
  HB3xp67_ASAP7_75t_SL  21.8
  HB4xp67_ASAP7_75t_SL  28.2
  BUFx2_ASAP7_75t_SL    12.5
}
set hold_merge_masters {
  HB2xp67_ASAP7_75t_L   18.2
  HB3xp67_ASAP7_75t_L   24.5
  HB4xp67_ASAP7_75t_L   31.6
}

# largest fanout in the scan_en buffer tree
set scan_enable_fanout 100

# plain flop and its scan twin, both with QN alone
set scan_swap {
  DFFHQNx1_ASAP7_75t_L   SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L   SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L   SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL  SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL  SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL  SDFHx3_ASAP7_75t_SL
}

# reset synchronizer flops, which scan_mode bypasses
set scan_excluded_masters {DFFASRHQN*}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Cells take about a quarter of the free core. In a trial at 0.6 the
# scheduler's deepest path missed by 97 ps, and at 0.5 it met.
set place_density 0.50

# Hold slack that repair on the global routes aims for. Base 1.4 aimed for
# 10 ps, kept 8.9 ps after the detailed routes and 8.0 ps at sign-off.
# The repair takes it as extra hold uncertainty on top of the constraints'
# own, because with a margin of zero or more it also pads paths that
# already meet: 945 hold buffers against 274 on the same global routes.
set route_hold_margin  5
set hold_uncertainty  10

# ----------------------------------------------------------------------
# Late-change margins
# ----------------------------------------------------------------------

# A metal-only change puts its spares into these registers' paths, so
# placement and repair give the paths into them this much setup on top of
# the clock's uncertainty: the delay of the change's spares (74 ps for the
# priority cone, 115 ps for the rounding cone, at 0.909 ns in a placed
# trial) less what the base path's other end gives back, plus 20 ps.
# The figures below are setup uncertainty in all, the constraints' 30 ps
# included. Sign-off's constraints do not hold them.
#
# register pattern, setup uncertainty (ps)
set eco_setup_margins {
  {u_scheduler.plan_*   105}
  {u_combine.truncated* 130}
}

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# The half-site filler closes every gap, and the SLVT ones match the
# implant of SLVT neighbours.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Cells without logic, which the netlists leave out
set physical_masters [concat $tap_master $fill_masters $decap_masters [string map {_L _SL} $decap_masters]]
