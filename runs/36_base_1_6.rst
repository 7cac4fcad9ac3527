=========================================
Run 36: base 1.6, clock plan at 1.1 GHz
=========================================

1 Run
=====

Base 1.6 is base 1.5's netlist (RTL frozen at ac53c20) laid out with trial C of run 35:

- the tree builder's tree from the pin for clk and ring_clk, and each SRAM's gate on its own
  group's branch behind a feed buffer, at the lowest level that reaches its hold floor plus 12 ps,
  trimmed down to that aim by buffers (commit 387a8a4, ``flow/clock_tree.tcl``);
- the fit's clock gate kept at the mean arrival at FF by one trim buffer (387a8a4);
- no late leaves for the SRAM feeders (387a8a4);
- hold repair on the global routes with its 5 ps taken as hold uncertainty and a margin of
  -0.1 ps (387a8a4).

Commit 387a8a4 built it with ``make final`` and signed it off with ``make -j3 signoff
SIGNOFF_FLAGS=--record``, base and eco1 side by side. Before that, sign-off's power, slack, clocks
and electrical checks ran alone on a candidate whose pair 0 SRAMs hung six levels up, where the
feed buffer, then a BUFx2, drove a long wire to their gates: the electrical check found 0.408 ns of
slew at those two gates' clock pins against 0.32 ns. A BUFx4f as the feed buffer and the choice of
the lowest level that reaches the aim fixed it.

The clock figures are from ``make clock-groups`` and ``make sram-gate-offset`` on the flow's
extraction, one corner a session, and the clock power from ``make clock-power`` on sign-off's
per-instance power. The cells are counted by ``make cell-count`` and ``make hold-buffers``.

2 Result
========

.. code-block:: text

   PASS  structure    7 of 7 items passed
         note: latches that are listed: 10
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD  1.584 % (at most 3), 11.1 mV
         drop/VSS  1.8864 % (at most 3), 13.2 mV
   SIGNOFF PASS elster_prach-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The table below gives release 1.6's targets against base 1.5 (run 34's clean build, counted in run
35) and base 1.6. Times are sign-off's (setup at SS, hold at FF and SS), power at TT on the
workload.

.. table:: Base 1.6 against the targets of release 1.6

   ==============================  ==================  ==================  ======================
   Figure                          Base 1.5            Base 1.6            Target
   ==============================  ==================  ==================  ======================
   Power on the workload           67.34 mW            67.04 mW            at most 67.13 mW, met
   Clock power                     5.41 mW             5.19 mW             below base 1.5's, met
   Hold buffers                    1,134               541                 at most 1,134, met
   Register-data and logic hold    737                 194                 at most 737, met
   buffers
   Hold and repair area, with      595.96 um2          536.49 um2          at most 595.96 um2,
   lockup, planned-latency and                         (-10.0%)            met
   trim cells
   Standard-cell area              8,716.08 um2        8,668.92 um2        not a target
   Setup, functional               +33.6 ps            +31.6 ps            SIGNOFF PASS, met
   Hold, functional, FF and SS     +5.7, +20.3 ps      +2.1, +17.9 ps      SIGNOFF PASS, met
   Setup and hold, shift           +565.9, +5.7 ps     +574.8, +2.1 ps     SIGNOFF PASS, met
   Port skew, sign-off             36.6 ps             28.2 ps             at most 45.5 ps, met
   Port registers, FF and SS       18.1, 18.9 ps       16.0, 17.4 ps       at most 35.5 ps, met
   Clock skew                      99.0 ps             51.4 ps             not a target
   Clock-pin slew                  47.1 ps             47.6 ps             at most 60 ps, met
   Wire length                     674,223 um          674,246 um          at most 680,965 um,
                                                                           met
   Drop, VDD and VSS, workload     1.68%, 1.23%        1.58%, 1.89%        3%, met
   SLVT share                      11.1%               11.1%               at most 35%, met
   Starting utilization            46.3%               46.3%               at most 46.5%, met
   DRC, LVS                        0, pass             0, pass             met
   Occasion                        215,946 cycles      215,946 cycles      met
   Mutants, all and control        29/30, 17/20        29/30, 17/20        bars met
   ==============================  ==================  ==================  ======================

Hold buffers split by endpoint as follows (``make hold-buffers`` on sign-off's SS extraction).

.. table:: Hold buffers of base 1.6 by endpoint class

   ===============  ========  =========
   Endpoint         Base 1.5  Base 1.6
   ===============  ========  =========
   Scan input       259       213
   SRAM input       134       134
   Register data    596       169
   Logic            141       25
   Output port      4         0
   All              1,134     541
   ===============  ========  =========

The standard cells of base 1.6 are 57,622: 541 hold buffers (38.72 um2), 10 lockup latches (2.19
um2), 5,298 and 870 repair buffers (494.19 um2), 19 trim buffers (1.39 um2), 399 clock tree
cells with the SRAMs' feed buffers and drivers (97.69 um2), 230 port buffers, 259 tie copies and
49,996 synthesized cells. ``make hold-leaf-pairs`` traced the 194 register-data and logic hold
buffers to leaf pairs of 11 buffers or fewer, the largest from one of the ingest's gated leaves to
a plain leaf with 56.5 ps of skew.

3 Clock plan
============

The clock groups, the exchanges, the port registers and the SRAM clocks are given in the
specification, sections 5.3 and 5.4, from this run. Each group's insertion delay lies within 165 to
200 ps at FF and 280 to 315 ps at SS, and its skew within 45 ps at FF and 55 ps at SS. The
exchanging groups have 147.9 to 169.3 ps of unshared delay at FF against the limit of 175 ps.

.. code-block:: text

   summary: fast, 18 groups and ring_clk, 10054 sinks, registers of clk from 157.6 to 209.7 ps,
   largest group skew 42.7 ps (lane_0), taps none, largest unshared 169.3 ps (scheduler/lane_1),
   10 of 28 SRAM rows in the window, port registers within 16.0 ps (combine_fit)
   misses: 0

The clock cells draw 5.19 mW, against 5.41 mW in base 1.5. Tree cells take 4.71 mW, clock gates
0.11 mW, the SRAMs' feed buffers and drivers 0.36 mW and the trim buffers 0.02 mW, where base 1.5's
96 planned-latency cells took 0.48 mW.

4 Misses and what was not checked
=================================

- Ten of the 28 SRAM rows lie within 10 ps of their floor at FF and none within 20 ps at SS, and
  134 hold buffers stand at SRAM inputs (specification, section 5.4).
- The trunk has no taps (run 35), so no tap mismatch is measured.
- The clock figures are on the flow's extraction. Sign-off's FF and SS extraction moved base 1.5's
  by at most 3 ps (run 35) and was not used for base 1.6's.
