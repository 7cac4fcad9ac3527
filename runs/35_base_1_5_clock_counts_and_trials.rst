=====================================================================
Run 35: clock figures of base 1.5, and clock trials for release 1.6
=====================================================================

1 Run
=====

Base 1.5's clock was counted on release 1.5's clean build (run 34, commit 5b6a559), one corner a
session, with the flow's extraction unless noted:

- ``make clock-groups`` (``scripts/clock_groups.tcl``, new): every ``clk`` sink placed in a group of
  the clock plan, each group's insertion delay and skew, the unshared delay of exchanging groups
  and of each unit's free-running and gated registers, each SRAM's offset against its floor, and
  the port registers' offsets. A second run on sign-off's FF and SS extraction differed by at most
  3 ps of SRAM hold slack and 1 ps of insertion delay;
- ``make clock-power`` (``scripts/clock_power.py``, new): the clock cells' power by group and kind
  from sign-off's per-instance power on the workload (run 34's base);
- ``make hold-leaf-pairs``: the launch and capture leaves of every register-data and logic hold
  buffer.

Each new script was seen to fail on a bad input. ``clock-groups`` stopped on a settings group whose
prefix no sink has ("no sink in the groups decimator") and on ``CLOCK_CORNERS=typical``.
``clock-power`` stopped on a table cut inside a line ("line 98333: 4 fields where the header has
6"), on a table cut short ("504 clock cells are not in the power table") and on a missing table.

Release 1.6's clock structures were then tried, each placed and routed in full from base 1.5's
placed netlist with the flow's extraction, which takes three to four minutes at four threads.

2 Base 1.5 counted
==================

The clock cells draw 5.41 mW of the 67.34 mW on the workload. The builder's shared upper tree takes
1.40 mW, the scheduler's branch 0.58 mW, each lane's 0.29 to 0.34 mW, and the 96 planned-latency
cells 0.48 mW.

.. table:: Clock power of base 1.5 by kind

   ===================  =====  ========  =========  =========
   Kind                 Cells  Internal  Switching  Total
   ===================  =====  ========  =========  =========
   Tree cells           355    1.62 mW   2.96 mW    4.59 mW
   Clock gates          31     0.07 mW   0.05 mW    0.13 mW
   SRAM clock cells     22     0.07 mW   0.15 mW    0.22 mW
   Planned latency      96     0.21 mW   0.27 mW    0.48 mW
   All                  504    1.98 mW   3.43 mW    5.41 mW
   ===================  =====  ========  =========  =========

The groups' insertion delay and skew are given below. A pair's figure takes in its late leaves.

.. table:: Clock groups of base 1.5

   ===========  ==================  ==================  ===========
   Group        Insertion, FF       Insertion, SS       Skew, FF/SS
   ===========  ==================  ==================  ===========
   ingest       174.4 ps            290.7 ps            40.2/39.5
   pair_0 to 7  183.2 to 215.1 ps   308.4 to 341.2 ps   34.1-73.4/
                                                        63.3-104.7
   lane_0 to 5  185.3 to 191.8 ps   298.3 to 308.2 ps   13.0-50.7/
                                                        14.3-59.8
   scheduler    179.3 ps            299.6 ps            40.3/41.7
   combine_fit  167.3 ps            286.9 ps            32.7/32.9
   ring_core    185.9 ps            313.1 ps            49.4/73.9
   ===========  ==================  ==================  ===========

Every exchanging pair parts at ``clknet_1_0__f_clk``, the third net below the pin (40.2 ps at FF).
The unshared delay is 162.6 to 182.7 ps for the scheduler with each lane and 152.9 to 182.7 ps for
each lane with the combine and fit. A unit's free-running and gated registers part with 81.2 to
156.9 ps unshared. No SRAM row lay within 10 ps of its floor at FF: the pairs' banks had 14.2 to
62.6 ps of slack, the tables 19.8 to 25.0 ps against their lanes and 24.3 to 99.4 ps against the
ring node. The port registers lay within 18.1 ps of the mean arrival at FF.

``make hold-leaf-pairs`` traced base 1.5's 737 register-data and logic hold buffers: 596 register
data, 111 logic into register data, 29 logic into SRAM inputs and one into an output. The largest
leaf pairs launch on the ingest's gated leaves and capture on the pairs' late leaves, with 73 to
101 ps of skew.

3 Trials
========

Three trunks built for the plan were tried, and a fourth structure kept the builder's tree.

- Trial A: a trunk by hand from the pin to a hub in the lane block, five taps at the centres of
  their groups' registers, a buffer at each group's root, and the builder's subtree on each group's
  free net and on each unit gate's net. The builder makes no tree on a net that a buffer drives, so
  each free net hung behind a clock gate while it ran, which a buffer then took the place of. Taps
  and groups were matched at FF with delay cells. With hold buffers as the delay cells a group was
  on time at FF and up to 58 ps late at SS, and buffers as delay cells still left the groups 36 ps
  apart at SS. The global routes missed setup by 152.5 ps before repair, on an ingest path whose
  free and gated registers came 54 ps apart at SS, and still by 12.0 ps after it, with 2,410 hold
  buffers inserted. The trial was stopped there.
- Trial B: the builder's own trunk, with each tap and each group root a clock gate while it ran and
  a buffer after, so that it balanced the branches behind them. Depth grew to 12 cells, the lanes
  and the combine parted at the root with 31 to 38 ps of skew on their hold paths, and the routed
  layout took 1,866 hold cells.
- Trial B2: trial B again with the SRAM clocks and the hold repair of trial C. It met setup by
  14.3 ps and missed hold by 4.3 ps on the flow's extraction, with 727 hold cells.
- Trial C: the builder's tree from the pin, as in base 1.5, with each SRAM's gate on its own group's
  branch, trimmed to its floor, and no late leaves. Its steps are below.

.. table:: Trials on the flow's extraction

   ==============================  ==========  =========  ===========  =========  =========
   Trial                           Hold cells  Area um2   Wire um      Setup      Hold
   ==============================  ==========  =========  ===========  =========  =========
   Base 1.5 (run 32)               1,294       8,716.08   674,223      +22.4 ps   +5.4 ps
   A, trims by buffer              not routed  -          -            -152.5 ps  -
                                                                       (global)
   B                               1,866       8,781.32   684,646      +16.0 ps   +1.1 ps
   B2                              727         8,666.54   675,775      +14.3 ps   -4.3 ps
   C, SRAM aim 5 ps                1,574       8,718.30   686,691      +9.5 ps    +4.7 ps
   C, aim 10 ps, feed buffer       707         8,664.97   677,459      +15.5 ps   +0.2 ps
   C, aim 12 ps (base 1.6)         551         8,668.92   674,246      +25.3 ps   +3.1 ps
   ==============================  ==========  =========  ===========  =========  =========

Hold cells count hold buffers, lockup latches and planned-latency cells, and area is that of the
standard cells without spares, decap, taps and fill. Setup and hold are the flow's own at its
final stage.

Two causes moved trial C most. An SRAM gate hung on a net high in the tree with its wire to the SRAM
slowed every register below that net by up to 50 ps at SS, so a small buffer by the net's driver
now feeds each gate. The hold repair padded paths that already met: on the same global routes a
margin of 1, 2 or 5 ps took 944 to 981 hold buffers, while 5 ps of extra hold uncertainty with a
margin of -0.1 ps took 274. The flow now repairs hold that way on the global routes.

4 Not checked
=============

No trial but the last was timed by sign-off, and trial A was stopped after the global route. The
trials' power was not measured. The clock power by group of the trials is not counted.
