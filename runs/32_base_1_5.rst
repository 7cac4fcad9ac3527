==================================================================
Run 32: base 1.5, hold and buffer recovery at the 1.1 GHz grade
==================================================================

1 Run
=====

Base 1.5 is base 1.4's netlist (RTL frozen at ac53c20) laid out with trial G of run 31 and the
fixes that sign-off asked for on the way:

- chains ordered again by clock leaf once the tree stands, before the repairs and before the spare
  flops are held (commit ee2703f);
- strings of hold cells merged into one hold cell, or a lockup latch on a scan hop between leaves
  that no single cell covers (ee2703f);
- SRAM clock gates two tree levels above their register leaf, and a later clock on the pairs' and
  ring node's SRAM feeders (ee2703f);
- hold repair with no margin after the tree and 5 ps on the global routes (ee2703f);
- the port path of each chain's end moved with the last flop only where it serves the port alone
  (commits a268d63 and 536f57c);
- a BUFx4 driving each planned-latency leaf of up to 16 registers (commit 434161f).

Commit 434161f built it with ``make final`` and signed it off with ``make -j3 signoff
SIGNOFF_FLAGS=--record``, base and eco1 side by side.

Two candidates failed before this one. On the first, sign-off's electrical check found 11 scan
outputs without a port buffer, because the reorder had not recognized the port's hold-cell buffer
and joined the port to the last flop directly. On the second, sign-off's equivalence found 135 lane
input registers whose next state differed from the synthesized netlist: the reorder had moved a
repair buffer that served both the old last flop's logic and its way to ``scan_out``. Both were
fixed in the reorder and seen passing on the next candidate. The placed netlist's equivalence proof
and the placed scan flush could not have seen either, since the reorder runs after placement.

2 Result
========

.. code-block:: text

   PASS  structure    7 of 7 items passed
         note: latches that are listed: 64
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS elster_prach-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   scan flush: 17 passed, 0 failed            (make scan-flush-final, routed netlist)

The record check had nothing to judge, because ``--record`` writes the figures that it compares.
The table below gives release 1.5's targets against base 1.4 (run 30's clean build, counted in run
31) and base 1.5. Cell counts and areas are from ``make cell-count``, times from sign-off (setup at
SS, hold at FF), power at TT on the workload.

.. table:: Base 1.5 against the targets of release 1.5

   ==============================  ==================  ==================  ======================
   Figure                          Base 1.4            Base 1.5            Target
   ==============================  ==================  ==================  ======================
   Hold and repair cells, area     843.32 um2          595.96 um2          at most 632.49 um2
                                                       (-29.3%)            (-25%), met
   Hold buffers                    5,338               1,134               at most 1,500, met
   Standard-cell area              8,963.51 um2        8,716.08 um2        at most 8,716.15 um2,
                                                       (-247.43)           met
   Setup, functional               +20.8 ps            +33.6 ps            SIGNOFF PASS, met
   Hold, functional, FF and SS     +8.0, +18.1 ps      +5.7, +20.3 ps      SIGNOFF PASS, met
   Setup and hold, shift           +573.6, +8.0 ps     +565.9, +5.7 ps     SIGNOFF PASS, met
   Power on the workload           67.13 mW            67.34 mW            at most 67.13 mW,
                                                                           missed by 0.21 mW
   Wire length                     705,058 um          674,222 um          at most 705,058 um, met
   SLVT share                      11.1%               11.1%               at most 35%, met
   Drop, VDD and VSS, workload     1.56%, 1.59%        1.68%, 1.23%        3%, met
   Port skew at FF                 21.0 ps             36.6 ps             at most 45.5 ps, met
   Clock skew                      35.3 ps             99.0 ps             (planned latencies)
   Clock-pin slew                  46.3 ps             47.1 ps             at most 60 ps, met
   Starting utilization            46.3%               46.3%               at most 46.5%, met
   DRC, LVS                        0, pass             0, pass             met
   Occasion                        215,946 cycles      215,946 cycles      met
   Mutants, all and control        29/30, 17/20        29/30, 17/20        bars met
   ==============================  ==================  ==================  ======================

The standard-cell target is base 1.4's area less the area that the first row recovers (843.32 -
595.96 = 247.36 um2), and base 1.5 is 247.43 um2 below base 1.4, so the other cells together did
not grow. The drop
with every SRAM gate held open is in run 33.

3 Cells by class
================

The table below sets the layout-added cells of base 1.5 beside base 1.4's.

.. table:: Layout-added cells, base 1.4 and base 1.5

   =========================  =================  =================
   Class                      Base 1.4           Base 1.5
   =========================  =================  =================
   Hold buffers               5,338, 349.16 um2  1,134, 80.00 um2
   Lockup latches             0                  64, 14.00 um2
   Planned-latency cells      0                  96, 10.92 um2
   Repair, placement          5,354, 417.91 um2  5,298, 421.30 um2
   Repair, electrical         912, 76.25 um2     828, 69.74 um2
   Clock tree                 377, 97.72 um2     377, 97.72 um2
   Port buffers, tie copies   489, 25.25 um2     489, 25.24 um2
   Synthesized                50,003, 7,997.22   49,996, 7,997.17
   =========================  =================  =================

The hold buffers by endpoint class are below (``make hold-buffers``, the flow's extraction for base
1.5).

.. table:: Hold buffers by endpoint class

   ===============  ========  ========
   Endpoint         Base 1.4  Base 1.5
   ===============  ========  ========
   Scan input       3,458     259
   SRAM input       958       134
   Register data    737       596
   Logic            183       141
   Output port      2         4
   ===============  ========  ========

The repair buffers keep their classes: 2,059 in the read network, 1,699 in high-fanout trees,
2,364 for slew and capacitance and 4 for setup (base 1.4: 2,105, 1,696, 2,461 and 4). They are the
long-wire and fanout buffers that run 31 found, and no setting cut them.

4 Scan
======

The chains' 9,970 hops hold 537 that cross clock leaves (base 1.4: 4,163). Scan wire, on every net
that reaches a scan input, fell from 189,892 um to 123,615 um, and scan-only wire from 5,250 um to
2,906 um. In the tree stage 30 hold cells in strings became 2 single cells and 13 lockup latches,
and on the global routes 438 became 147 single cells and 51 latches. Shift hold is +5.7 ps at FF
and +20.3 ps at SS. The chain check passed at every stage, and the flush passed on the placed and
on the routed netlist with the chain files of each.

5 SRAM clocks and planned latency
=================================

The table gives the SRAM gates' offsets and the planned latencies of base 1.5 on the flow's
extraction (``make sram-gate-offset``, one corner a session).

.. table:: SRAM clocks and feeders of base 1.5

   ====================================  =======================  =======================
   Figure                                FF                       SS
   ====================================  =======================  =======================
   Gate offset, 22 SRAMs                 -67.6 to -7.1 ps         -110.5 to -11.8 ps
   Feeder offset, 22 SRAMs               -97.3 to -33.6 ps        -150.2 to -61.5 ps
   Pairs' feeders, 480 on 40 leaves      +35.6 (9.8 to 62.8) ps   +60.1 (24.2 to 89.2) ps
   Ring node's feeders, 45 on 9 leaves   +20.9 (-4.7 to 28.9) ps  +44.3 (11.0 to 53.8) ps
   ====================================  =======================  =======================

The SRAMs now stand before their part of the tree, where base 1.4's stood 1.4 to 23.1 ps after it
at FF. The plan's offset of a few picoseconds was not reached, because the gate's level is the only
setting and no delay cell tunes each SRAM. The earlier clock helps the read paths. The worst setup
from a table's clock pin went from +65.4 ps to +99.9 ps at SS, and from a bank's from +506.4 ps to
+551.0 ps, while the worst hold into a bank's inputs at FF went from +10.3 ps to +14.2 ps and into a
table's from +20.6 ps to +19.8 ps. Clock skew reads 99.0 ps against 35.3 ps because it spans the late
leaves and the early SRAM branches, and port skew rose to 36.6 ps at FF (``g_pair[3]``'s bank read
register, 36.6 ps after the mean), within its 45.5 ps limit.

The paths into the late registers took the hold buffers that run 31 expected: the read of
``make hold-leaf-pairs`` on base 1.5 finds the two largest capture leaves are late leaves
(``clknet_delay_14`` with 46 buffers and ``clknet_delay_7`` with 31), fed from the ingest's gated
leaves with 86 to 101 ps of mean skew.

6 Power
=======

Base 1.5 draws 67.34 mW, 0.21 mW above base 1.4's 67.13 mW and within the 72 mW goal. By cell class
against base 1.4 on sign-off's per-instance power, the 96 planned-latency cells add 0.48 mW (0.21
internal, 0.27 switching on their new clock nets), and the hold cells save 0.16 mW, the repair
buffers 0.09 mW and the tree 0.14 mW. Three attempts were made at the target:

.. table:: Attempts at the power target

   ==========================================================  ============================
   Attempt                                                     Result
   ==========================================================  ============================
   A copy of the original leaf buffer on every late leaf       eco1 at 67.36 mW (an earlier
                                                               record run, stopped)
   A BUFx4 on each late leaf of up to 16 registers             67.34 mW (this run)
   Power recovery (``repair_timing -recover_power 100``)       no cell changed, so not
   after the repairs on the global routes                      signed off
   ==========================================================  ============================

The target stays open with 67.34 mW. What limits it is the clock power of the 48 late leaves, which
fewer and larger late leaves, shared by the registers of one pair, could cut.

7 Not checked
=============

The read of the paths into each feeder group (``make sram-feeder-read``) ran in the functional
mode alone. Shift-mode hold into the late registers is judged by sign-off's shift check only.
