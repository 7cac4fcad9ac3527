==================================================
Run 25: release 1.3, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit f9a49a4, the release commit (tag ``v1.3``), with an empty build folder and
the locked limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, ran every layout stage of base 1.3 from the floorplan to fill, the SRAM
clock gates, spares and decap included, applied the two late changes' patches to copies of the
checkout, made each change on spares on the database of the revision before, wrote the GDS, views
and picture of each revision, ran the project's own checks of each revision and then the whole
sign-off of base, eco1 and eco2 with the release bars, two at a time under the slot locks.

The run took 100 minutes. The builds to GDS and views of all three revisions ended 10 minutes
after the start. Base and eco1 signed off side by side and finished 51 and 57 minutes after the
start, and eco2 took the base's slot and finished 100 minutes after the start. In the last 15
minutes the host also ran continuous integration on a later commit, which changed only documents.

2 Results
=========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       14 of 14 items passed, 289 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 218 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The goals of
each revision include the locked power goal of at most 66 mW on the workload. The record check of
each revision found every recorded figure within ``runs/signoff.csv``: the base's power, setup,
hold and wire length were recorded in commit e32baa1 (run 22), the late changes' figures in commit
f9a49a4 (run 24), and the base's other figures are release 1.2's, within the record's bars (cell
area 8,982.7 against 8,883.2 um2, synthesized cells 48,373 against 48,086).

The synthesized netlist, the layouts and the streams are byte for byte those of runs 22 and 24:

.. code-block:: text

   build/synth/elster_prach.v        0ddc8d1bf20273c2...
   build/pnr/14_final.def            1379a7f305887e3d...
   build/eco1/pnr/eco.def            c38c8552b25ca0e6...
   build/eco2/pnr/eco.def            22259a12158511b2...
   build/pnr/elster_prach.gds        cfb0af1584b175a2...
   build/eco1/pnr/elster_prach.gds   d7dc9df22bed9bb9...
   build/eco2/pnr/elster_prach.gds   e4c99f3ab23e02fd...

The late-change stage's timing check found both changes met before any repair, so the repair did
nothing (``reports/eco_repair.rpt``, the stage's own figures on the flow's extraction):

.. code-block:: text

   eco1  pass 0  change setup +6.6 ps   change hold +72.7 ps  block setup +6.6 ps  block hold +8.6 ps  136 spares  239 nets
   eco2  pass 0  change setup +45.3 ps  change hold +53.1 ps  block setup +6.5 ps  block hold +8.6 ps  106 spares  158 nets

The project's own checks passed on each revision in the same build: every testbench run in the
four-state simulator, scan flush of all 17 chains on the base and on each changed netlist, SLVT
share (17.5% of 55,265 cells at detailed placement), the floorplan check, the four-state reset
check, each change's spare count (136 and 106 gates, no flop, no cell added, moved, removed or
resized), both equivalence proofs of each changed netlist, and the hand-off checks of each
revision's views.

3 Figures
=========

.. table:: Release 1.3 against release 1.2 (run 21)

   =============================  ===============  ===============  ===============  ===============
   Figure                         Release 1.2      Base 1.3         eco1             eco2
                                  base
   =============================  ===============  ===============  ===============  ===============
   Power at TT, workload          95.62 mW         62.02 mW         62.02 mW         62.02 mW
   Setup, func, SS                +64.7 ps         +28.1 ps         +14.1 ps         +13.9 ps
   Hold, func, FF                 +7.4 ps          +8.2 ps          +8.2 ps          +8.2 ps
   Setup and hold, shift          +601.8, +7.4 ps  +608.9, +8.2 ps  +608.9, +8.2 ps  +608.9, +8.2 ps
   Port skew, clk, SS             34.4 ps          19.6 ps          19.6 ps          19.4 ps
   Clock skew                     64.0 ps          39.6 ps          39.6 ps          39.5 ps
   Clock-pin slew, TT             45.9 ps          38.2 ps          38.2 ps          38.2 ps
   Static drop                    2.84%            2.35%            2.35%            2.35%
   SLVT share                     10.6%            17.5%            no cell added    no cell added
   Wire length                    695,003 um       733,375 um       735,113 um       735,924 um
   Mutants, all and control       29/30, 17/20     29/30, 17/20     29/30, 17/20     29/30, 17/20
   Lines, branches                99.62, 99.58%    99.62, 99.58%    99.62, 99.59%    99.62, 99.59%
   DRC markers, LVS               0, pass          0, pass          0, pass          0, pass
   Occasion                       215,946          215,946          215,946          215,946
   =============================  ===============  ===============  ===============  ===============

Power is about 33.6 mW below release 1.2's on every revision, within the goal of 66 mW by 3.98 mW. The
late changes add 0.005 mW at most. Setup is lower than in release 1.2 on every revision, on the
paths that runs 22 and 24 give, and the SLVT share rose from 10.6% to 17.5% of cells at detailed
placement; both are within their limits and stay listed as open in the README.

The base's worst path, from the ROOT register ``cfg_root1[3]`` through the ingest's reference
product to ``u_ingest.root_product1[14]``, was set beside the same path of release 1.2's base with
``make path-report`` (``scripts/path_report.tcl``, commit 968718e), once on the base layout of
runs 22 and 25 (the same DEF) with run 22's sign-off parasitics at SS, and once with
``PATH_DATABASE`` and ``PATH_SPEF`` of run 21's build and its own sign-off parasitics at SS, both
with the same constraints, which release 1.3 did not change:

.. table:: The base's worst path in both releases (open timer, SS)

   ===============================  ============  ============
   Part                             Release 1.2   Base 1.3
   ===============================  ============  ============
   Launch clock at ``cfg_root1``    268.2 ps      299.5 ps
   Register output to D             697.9 ps      768.1 ps
   Capture clock, next edge         1,246.1 ps    1,244.4 ps
   Slack                            +131.3 ps     +27.5 ps
   ===============================  ============  ============

The path lost 104 ps: 31 ps because the main tree's leaf clocks the ROOT register later, and 70 ps
in the 19 stages of the ingest's adder chain and their wires, with a new synthesis and placement.
The capture behind the ingest's clock gate is where it was. Sign-off's mean clock arrival rose from
254.9 to 264.8 ps and its clock skew fell from 64.0 to 39.6 ps, while the ingest's gated branch
clocks its registers at the same time as in release 1.2. In release 1.2 this path was not the
worst, and the base's worst setup fell by 36.6 ps. Which part of the layout flow lengthened the
adder chain was not traced.

The SLVT cells in the synthesized netlist are 4,880 of 48,373 (4,777 of 48,086 in release 1.2),
and 9,679 of 55,265 in the detailed placement's netlist (5,860 of 55,140): the placement stages add
4,799 SLVT cells where release 1.2's added 1,083, most of them INVxp33 (2,903 in all, against 885),
INVx1 (1,945 against 1,031) and FAx1 (993 against 409). Counted with ``grep`` on both builds'
netlists; which placement step adds them was not traced.

Sign-off's default control draw in this run differs from that of runs 22 and 24: it holds four
survivors, 24 (lane 5 ``tbl_rdata[6]``), 90 and 107 (``dump_load`` inverted in lanes 5 and 4) and
105 (the scheduler's ``split_due`` term), and does not draw the fit's idle term, which survived
in run 22 and on eco1 in run 24. None lies in the SRAM gates' enable logic or in the late changes' logic.

4 Not run or not checked
========================

- The SRAMs' power and their timing arcs rest on typical-only views and are estimates.
- DRC ran on sign-off's sample of 126 of the die's 630 windows.
- The drop at the specification's SRAM load (run 23) is not part of this run; it was taken on a copy
  of the base layout with sign-off's power and drop checks alone.
- The direct proof of each changed netlist against its patched RTL was not run; the two-step proof
  stands.
