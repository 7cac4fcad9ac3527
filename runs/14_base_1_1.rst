==================================================
Run 14: base 1.1, spares, decap and bank spacing
==================================================

1 Run
=====

Base 1.1 keeps the frozen RTL and its synthesized netlist (48,086 cells, the same as release 1.0)
and changes the layout in three ways (specification, sections 6.3, 6.5 and 6.6): spare cells in 80
clusters and two banks, decap in half of every free gap, and a spacing gap between banks that stand
back to back. The layout scripts are those of commit 60abc30. In the working checkout at commit
6268196 the layout was built from the floorplan to fill and the whole sign-off ran with

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--record THREADS=4 SIGNOFF_JOBS=4

which signed off base, eco1 and eco2 in turn (runs 15 and 16), two at a time.

2 Layout trials
===============

Five layouts were built before this one, each in about three minutes, and judged at the flow's own
final extraction.

.. table:: Trials of base 1.1

   ========================================  ==============  ==============  ============================
   Change                                    Setup (ps)      Hold (ps)       Found
   ========================================  ==============  ==============  ============================
   Release 1.0 (rebuilt, byte for byte)      +31.9           +5.3            reference
   Spares with the smallest gate sizes       +44.6           +5.5            58 repair tie cells on the
                                                                             spare flops' D pins
   Tie nets held from the start              +16.2           +6.2            eco1 cone missed by 356 ps
   x1 gate sizes, tree cone for eco1         +11.2           +8.2            farthest cell 25.6 um
   Grid points kept up to 0.8 pitch from     +52.8           -4.0            hold at SRAM write data,
   rows (68 clusters)                                                        farthest cell 25.2 um
   Grid within half a pitch of the edges     +56.9           +6.6            this run
   (80 clusters), hold margin of 10 ps
   ========================================  ==============  ==============  ============================

The repair split every tie net that had more than a few loads with tie cells of its own, so the tie
cells and their nets are now held from the moment they are made. A first trial of the late changes
on the smallest spare sizes missed the scheduler's timing by 356 ps, so the spares are x1 sizes and
the priority cone is written as a tree of pairs (run 15). The grid first stopped 22 um short of the
west edge and left cells 25.6 um from a cluster, so its outer points now lie within half a pitch of
the core's edges (20.2 um at most). The routed SRAM write data of pair 5 came out 9 ps below the
global route's hold estimate, so the global route's hold repair keeps 10 ps instead of 5. Setup moved
by up to 45 ps from one trial to the next with no change on its paths, because spares move the
placer's and the repair's choices everywhere.

3 Results
=========

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS elster_prach-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check did not apply, because ``--record`` wrote the figures to ``runs/signoff.csv``. An
earlier whole run of the same layout without ``--record`` passed every check but the record, whose
setup, hold, power, area and wire length had moved from release 1.0's.

The figures are those of sign-off unless a script is named. Run 12 is release 1.0.

.. table:: Base 1.1 against release 1.0

   ===============================================  ================  ================
   Figure                                           Run 12            Run 14
   ===============================================  ================  ================
   Setup, func, SS                                  +40.0 ps          +64.7 ps
   Hold, func, FF                                   +5.2 ps           +7.4 ps
   Setup and hold, shift                            +610.7, +5.2 ps   +601.8, +7.4 ps
   Port skew at SS, clk                             17.5 ps           34.4 ps
   Clock skew, clock-pin slew                       39.3, 45.2 ps     64.0, 45.9 ps
   Static IR drop                                   2.67%             2.85%
   Power at TT on the workload                      95.23 mW          95.66 mW
   Decap leakage at TT (``make spare-list``)        none              0.00066 mW
   Placed cells                                     59,558            61,243
   Cell area                                        8,672.7 um2       8,883.2 um2
   Wire length                                      681,080 um        695,003 um
   SLVT share (``make slvt-share``)                 8.7%              10.6%
   Utilization at the floorplan                     45.8%             45.8%
   Router markers                                   33                28
   DRC, LVS                                         0, pass           0, pass
   Lines, branches                                  99.6%, 99.4%      99.6%, 99.4%
   Mutants, control mutants                         29/30, 17/20      29/30, 17/20
   Scan flush                                       17 of 17          17 of 17
   ===============================================  ================  ================

The worst paths of the base are as follows. The setup path runs from ``u_ingest.triangle_q[3]`` to
``u_ingest.root_product1[15]`` (+64.7 ps at SS): the ingest's root product, whose final adder is a
ripple of eight full adders (FAx1) after a fanout of 14 on the operand. In release 1.0 the worst
was the lane's complex product (+31.9 ps at the flow's extraction), which now has more room. The hold
path runs from ``g_pair[7].u_pair.pair_wdata[22]`` to the write data of bank 1 of pair 7 (+7.4 ps at
FF), limited by the SRAM's 50 ps hold time against a clock that reaches the bank 18 ps after the launching register.

Clock and port skew rose because the tree now also reaches the 160 spare flops spread over the
whole die. Both stay within sign-off's bars (50 ps for port skew at SS), and the port budgets take
the mean arrival.

4 Spares and decap
==================

``make spare-list`` gives the spare figures and writes the list of the integration notes,
section 10.

.. code-block:: text

   clusters         80, and banks combine scheduler
   gates            1411 cells, 167.6 um2, 915.0 nW leakage
   flops            160 cells, 58.3 um2, 208.9 nW leakage
   ties             82 cells, 3.6 um2, 0.1 nW leakage
   farthest cell    20.2 um from a cluster (rebuffer1473)
   decap            42960 cells, 9426.5 um2, 45.8% of the free row area before fill
   decap at TT      659.9 nW leakage, 152.9 pF

Spare leakage is in sign-off's power figure, since the spares have Liberty views. Decap has none, so
its 0.66 uW comes from the SPICE table (``make decap-cells``) and is added to the power figure here:
95.66 mW in all, unchanged at that precision. The 16 ``clk`` chains hold 604 to 605 flops each,
the spare flops among them.

5 Router markers
================

The spacing gap between back-to-back banks removed the five markers between their M4 obstructions.
The router's own check leaves 28 markers, all at the candidate pins. Each of the 14 pins
(``cand_data[11:0]``, ``cand_valid``, ``cand_ready``) ends on the notch's edge, which the router
takes as the edge of an obstruction. Each pin gives one end-of-line marker and one zero-width short
on that edge.

.. table:: Router markers

   ======================================================  =====  ====================================
   Pins                                                    Layer  Edge
   ======================================================  =====  ====================================
   cand_data[0], [2], [4], [6], [8], [10], cand_ready      M4     x = 191.862 um, y 89.14 to 95.01 um
   cand_data[1], [3], [5], [7], [9], [11], cand_valid      M5     y = 87.21 um, x 193.83 to 199.70 um
   ======================================================  =====  ====================================

Sign-off's routing check, which runs the router's checker afresh, and its DRC pass all of them, as
in release 1.0.

6 Not run or not checked
========================

DRC ran on sign-off's sample of windows. The SRAM figures rest on typical-only views and are
estimates. The decap leakage comes from a SPICE model with no Liberty to compare, and the inverter
that served as a check of the method came out 1.8 times below its Liberty leakage.
