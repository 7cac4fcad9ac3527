===============================================
Run 27: base 1.4, the 1.1 GHz grade signed off
===============================================

1 Run
=====

Base 1.4 is release 1.3's design at clk 0.909 ns with the changes that the trial of run 26 showed
were needed:

- the ingest's local root copies and split quotient (commit ac53c20);
- the combine's local window register (commit 4e27c24);
- the late changes' setup margins in placement and repair, and M7 and M8 at 10 um (commit
  c752033);
- the fixed die (commit 6180c08), and the combine's spare bank centred on the new window register
  (commit b88cb98).

Commit b88cb98 built it with ``make final``, and ``make -j3 signoff SIGNOFF_FLAGS=--record`` on
commit 90a5797 signed it off with the late changes of run 28. That run synthesized the RTL again
to the same netlist, so the layout was not redone. The layout took 2 minutes from the netlist to
fill. Base and eco1 signed off side by side in 48 minutes, and the base's figures were recorded in
``runs/signoff.csv``.

Before the layout, the testbench passed on the grade's RTL in Verilator and in the four-state
simulator, ten runs each at 0.909 ns, with the occasion at 215,946 cycles as before. Every unit
bench passed. Three deliberate faults on a copy were each caught by a unit bench and then removed:
the quotient's high half shifted by 3 instead of 4 and root 0's copy taken from root 1 (both
``ingest_tb``, 1,872 and 2,192 bank words wrong), and the window register held at 0
(``combine_tb``, overflow pulses 4 against 1).

2 Result
========

.. code-block:: text

   PASS  floorplan check  utilization 46.3% of 44913 um2
   PASS  slack        39 of 39 items passed, 778 s
   PASS  power        4 of 4 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1599 s
   PASS  mutants      2 of 2 items passed, 2705 s
   SIGNOFF PASS elster_prach-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The record check had nothing to judge, because ``--record`` writes the figures that it compares.
The table sets base 1.4 beside base 1.3 (run 25). Times are sign-off's, setup at SS and hold at
FF, power at TT on the whole workload.

.. table:: Base 1.4 beside base 1.3

   ==============================  ====================  ====================
   Figure                          Base 1.3 (1.0 ns)     Base 1.4 (0.909 ns)
   ==============================  ====================  ====================
   Setup, functional               +28.1 ps              +20.8 ps
   Hold, functional                +8.2 ps               +8.0 ps
   Setup, shift                    +608.9 ps             +573.6 ps
   Hold, shift                     +8.2 ps               +8.0 ps
   Port skew                       19.6 ps               21.0 ps
   Clock skew                      39.6 ps               35.3 ps
   Clock-pin slew                  38.2 ps               46.3 ps
   Clock latency                   264.8 ps              268.1 ps
   SLVT share, detailed placement  17.5%                 11.1%
   Drop, VDD and VSS (workload)    2.35%, 1.77%          1.56%, 1.59%
   Power on the workload           62.02 mW              67.13 mW
   Workload energy                 14,680 nJ             14,572 nJ
   Wire length                     733,375 um            705,058 um
   Synthesized cells               48,373                50,356
   Cell area                       8,982.7 um2           9,193.1 um2
   Starting utilization            46.0%                 46.3%
   DRC, LVS                        0, pass               0, pass
   Occasion                        215,946 cycles        215,946 cycles
   Mutants, all and control        29/30, 17/20          29/30, 17/20
   Lines and branches covered      99.62%, 99.58%        99.62%, 99.58%
   ==============================  ====================  ====================

The power goal is 72 mW, and the base takes 67.13 mW. Its energy over the workload is 0.7% below
base 1.3's, because the workload runs the same cycles in 0.909 times the time and the local copies
add little. The denser M7 and M8 straps take the drop on the workload from 2.35% to 1.56% on VDD.

The worst setup path runs in a lane, from the input register to its product:

.. code-block:: text

   g_lane[3].u_lane.input_pi[2] -> g_lane[3].u_lane.product_pi_wre[27]   +20.8 ps (sign-off)

The ingest's worst path is now inside the beat pipeline. Hold is thinnest at a scan input of the
scheduler (+8.0 ps at FF).

3 Placement and clock
=====================

Timing on the flow's own estimates was within 5% of the period before detailed routing: the worst
slack with the late changes' margins held was +49.3 ps after detailed placement, +11.6 ps after the
clock tree and +0.5 ps after the global route's repair. The flow's extraction after routing gave
+10.6 ps, against sign-off's +20.8 ps. The clock tree keeps release 1.3's settings (clock wires on
M5, the SRAM gates hung at the register leaves), and its insertion of 268 ps and skew of 35.3 ps
were read from sign-off, not planned leaf by leaf.

The SLVT share came out at 11.1% at detailed placement and at the end (``make slvt-by-stage``):
global placement added 234 SLVT cells, the clock tree's repair 171 and the global route's 613.

4 Open
======

- The lane's input-to-product path and the ingest's beat pipeline keep about 20 ps at 0.909 ns.
  No RTL change was made for them, because they meet.
- The clock tree's leaves were not planned by hand for the longest paths. The late changes'
  margins come from placement and repair instead.
