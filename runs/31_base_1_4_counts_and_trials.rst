====================================================================
Run 31: layout-added cells of base 1.4, and trials for release 1.5
====================================================================

1 Run
=====

Base 1.4's layout was counted on release 1.4's clean build (run 30, commit 27a76a7), with
sign-off's extraction where a timer reads it:

- ``make cell-count COUNT_PNR=...`` (``scripts/cell_count.py``): standard cells, hold cells and
  repair buffers by class, by the stage that added them and by net class, with their area from the
  LEF, the routed wire and scan wire, and the chain hops across clock leaves;
- ``make hold-buffers`` with that build's database and slow-corner extraction: hold buffers by
  endpoint class, with area;
- ``make sram-gate-offset``, ``make sram-feeder-read`` and ``make hold-leaf-pairs`` (FF and SS,
  one corner a session): the SRAM gates' offsets, the hold cost of a later clock on each unit's
  SRAM feeders, and the launch and capture leaves of every register-data and logic hold buffer.

Release 1.5's changes were then tried one at a time, each placed and routed in full from the same
netlist with the flow's own extraction, which takes six to eight minutes at four threads.

Each script was seen to fail on a bad input. ``cell-count`` on a final DEF cut to 1,500,000 lines
stopped with "ends inside NETS, so the file is cut short", and on a chain file with two flops
swapped with the position and both names. ``sram-feeder-read`` on a file that is no database
stopped with ORD-0054. ``hold-leaf-pairs`` stopped on a missing parasitics file, on a placed
database with no hold buffer, and on constraints without clocks ("no timed hold path").

2 Base 1.4 counted
==================

The table below splits the 62,473 standard cells of base 1.4, which leave out spares, decap, taps,
fill and the SRAMs.

.. table:: Standard cells of base 1.4 by class

   ======================  ========  =========
   Class                   Cells     Area um2
   ======================  ========  =========
   Hold buffers            5,338     349.16
   Repair, placement       5,354     417.91
   Repair, electrical      912       76.25
   Port buffers            230       13.92
   Clock tree              377       97.72
   Tie copies              259       11.33
   Synthesized             50,003    7,997.22
   All                     62,473    8,963.51
   ======================  ========  =========

Hold and repair cells take 843.32 um2, 9.4% of the standard-cell area. The hold buffers split by
endpoint as follows.

.. table:: Hold buffers of base 1.4 by endpoint class

   ===============  ========  =========
   Endpoint         Buffers   Area um2
   ===============  ========  =========
   Scan input       3,458     218.43
   SRAM input       958       74.00
   Register data    737       44.97
   Logic            183       11.63
   Output port      2         0.12
   ===============  ========  =========

The repair buffers split by the net they serve. Those of the read network drive a bank read
register's output towards the lanes' input registers, and a high-fanout tree serves a net of 32
sinks or more (``scan_en`` alone has 326 buffers for 10,018 sinks).

.. table:: Repair buffers of base 1.4 by net class

   ======================  ========  =========
   Class                   Buffers   Area um2
   ======================  ========  =========
   Read network            2,105     167.92
   High fanout             1,696     144.62
   Slew and capacitance    2,461     181.30
   Setup                   4         0.32
   ======================  ========  =========

The placement's 5,354 ``rebuffer`` cells come from the timing-driven global placement's own
electrical repair, which keeps what it adds. Routed wire is 705,058 um, 189,892 um of it on nets
that reach a scan input (5,250 um on nets that serve scan alone). Of the chains' 9,970 hops, 4,163
join flops on different clock leaves, because the chains are stitched on the initial placement and
the tree builder forms its leaves from the final one.

Shift hold at sign-off was +18.1 ps at SS and +8.0 ps at FF, and the worst SRAM input +59.8 ps at
SS and +9.3 ps at FF (``timing/shift`` and ``timing/func`` reports of run 30). At FF each SRAM
stood 1.5 to 31.9 ps after the mean of the registers that feed it, and two of them 41 and 49 ps
before, on the flow's extraction (at SS, -69.2 to +38.5 ps).

3 Causes read from the paths
============================

Scan inputs. Once the chains were ordered by leaf (trial A below), 377 of the 9,499 hops inside
a leaf took a hold buffer, against 255 of the 470 hops across leaves, 89 of those with two to
four buffers.

SRAM inputs. ``make sram-feeder-read`` took each unit's registers that launch into SRAM inputs and
set a clock 45 ps later at FF (90 ps at SS) against their data inputs' hold slack. The estimate
divides each input's shortfall by the mean delay of an HB1 hold buffer on the layout.

.. table:: Hold cost of a later clock on the SRAM feeders of base 1.4, at FF

   ============  ==========  =================  ==============  =================
   Unit          Registers   SRAM pin buffers   Inputs short    Buffers needed
   ============  ==========  =================  ==============  =================
   Pairs         480         851                84              86
   Ring node     45          30                 4               4
   Lanes         54          77                 54              59
   ============  ==========  =================  ==============  =================

The pairs' and ring's feeders save far more than they cost. The lanes' table address registers
would need about as many buffers at their inputs as their tables' pins save, so they keep their
arrival.

Register data and logic. The 920 buffers of these classes lie on 253 pairs of leaves, and the top
20 pairs hold 41%. 98% join different leaves, at the same tree depth (seven buffers), and 52% keep
more than 20 ps of capture-late skew after pessimism removal, on short paths between units behind
different clock gates (lane to combine 36%, scheduler to lane 23%). Read at one derate the skew
mostly vanishes, so the buffers pay for OCV on branches that part near the root and for the 10 ps
of hold uncertainty. No few leaves or single tree setting cause most of them.

Repair buffers. Placement's electrical repair answers 1,204 slew and 209 capacitance misses that
the placed netlist has without it (trial B below). The read network's buffers drive the wires from the banks on the die's north and south edges to
the six lanes in its middle, and the high-fanout trees follow
from ``scan_en`` and a few enables of several hundred sinks. These are long-wire and fanout
buffers and stay.

4 Trials
========

Each trial adds one change to the one above it, except B, which was tried on A alone. Hold and
repair area counts lockup latches and planned-latency clock cells with the hold cells. Slack is the
flow's final report on its own extraction.

.. table:: Trials for release 1.5, routed

   ====  ==========================================  ===========  ==========  ==========  ==========  ==========
   Step  Change                                      Hold cells   Hold and    Wire um     Setup ps    Hold ps
                                                                  repair um2
   ====  ==========================================  ===========  ==========  ==========  ==========  ==========
   --    Base 1.4 (release build)                    5,338        843.32      705,058     +10.6       +8.9
   A     Chains ordered by leaf after the tree       2,701        686.21      695,066     +15.0       +8.9
   B     A, placement keeps no repair                3,063        611.41      727,145     +13.3       +0.8
   C     A, lockup latch for strings of 2 or more    2,550        684.57      692,455     +14.0       +8.8
   D     C, SRAM gates two levels up                 1,985        637.95      693,117     +13.7       +6.8
   E     D, later clock on pair and ring feeders     1,922        641.18      681,646     +11.0       +9.0
   F     E, strings merged into one hold cell        1,801        633.60      681,524     -2.9        +7.4
   G     F, hold margin 0 after the tree, 5 ps on    1,384        606.21      674,354     +36.9       +4.6
         the global routes
   ====  ==========================================  ===========  ==========  ==========  ==========  ==========

Trial B moved the placement's repair into the electrical repair after it (3,700 buffers) and grew
the wire by 3%, so it was dropped. Trial C's latch count rose from 85 to 124 with the late leaves
of trial E, and trial F merged most of those strings into single cells. Trial F's setup miss of 2.9 ps on
the flow's extraction was not traced. Trial G, with 417 fewer hold cells, met setup by 36.9 ps. Trial G is base 1.5 (run 32).

The hold margin after the tree is none because the tree stage repairs on placement estimates, and
repair on the global routes, which are nearer the final wires, aims for 5 ps. Base 1.4 aimed for
10 ps there and kept 8.9 ps after routing and 8.0 ps at sign-off.

5 Hand-off constraint check offset
==================================

Release 1.4 let the hand-off constraint check allow 3 ps, because every port of eco2's shift mode
differed by 2.37 ps (run 28). The offset was traced in the open timer on release 1.4's eco2 views.
Both constraint sets give port budgets against the register nearest the clock's mean midway
latency, (early + late) / 2. The hand-off writer picks it with both corners loaded, and the check's
own session with the slow corner alone, so they pick different registers. The two agree in midway
latency to 0.03 ps, but the timer times a port against the reference's late latency at setup and
its early latency at hold, and the two registers' early-to-late spreads differ.

.. code-block:: text

   eco2, shift mode, slow corner       early      late       midway     spread
   hand-off  g_lane[2].u_lane.table_read_pending$_DFF_P_/CLK
                                       245.8010   289.6917   267.7463   43.89
   project   u_ring_node.u_regs.response_status[0]$_DFFE_PP_/CLK
                                       248.1153   287.3248   267.7201   39.21
   289.6917 - 287.3248 = 2.3669 ps; measured on the ports: +2.3662 to +2.3672 ps

In eco1 the project's session had picked another register, 0.03 ps from the hand-off's in late
latency. Eco2's new routes added 0.04 to 0.53 fF to 19 clock nets, which moved the slow mean by
0.035 ps, enough for the other register to become the nearest. The offsets predicted from the two
references matched the measured port offsets to 0.001 ps in all 24 cases (three revisions, two
modes, setup and hold, two clocks).

The check now measures each mode's, side's and clock's common offset (the median over its ports,
where a clock has at least three) and removes it, then compares every port within 2.0 ps. An
offset above 5.0 ps fails: release 1.4's references lie within 0.24 ps of the mean midway latency,
and registers that close to it span at most 4.05 ps in late or early latency. On release 1.4 the
residuals were 0.001 ps at most. The check failed on a copy with one port's budget moved by 3 ps
and on one whose references were moved 15 ps off the mean.

6 Not done
==========

The per-SRAM offset was set by the tree level of the gate alone. No delay cell tunes each SRAM to
its registers, so the gate offsets at FF range over 62 ps (run 32). The read of register-data and
logic buffers found 436 of base 1.5's 797 such buffers on paths whose FF slack exceeds the
buffers' delay and the 5 ps margin, to first order, so part of them may not be needed at FF. No
pass that takes them out was written.
