==================================================
Run 21: release 1.2, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit 4f4fcb4, the release commit (tag ``v1.2``), with an empty build folder and
the locked limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, ran every layout stage of base 1.1 from the floorplan to fill, spares and
decap included, applied the two late changes' patches to copies of the checkout, made each change
on spares on the database of the revision before, with the stage's new timing check, wrote the GDS,
views and picture of each revision, ran the project's own checks of each revision and then the whole
sign-off of base, eco1 and eco2 with the release bars, two at a time under the slot locks.

The run took 97 minutes. Base and eco1 signed off side by side and finished 60 minutes after
the start, and eco2 took the first free slot and finished 97 minutes after it. The host also
ran continuous integration on the same commit and sign-off's second and third mutant draws (run 20)
during the first hour, which made the run slower than run 17.

2 Results
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 243 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The record check
of each revision found every recorded figure within ``runs/signoff.csv``, whose power figures were
renewed in commit 4f4fcb4 for release 1.2's testbench (run 18).

The synthesized netlist, the layouts and the streams are byte for byte those of run 17:

.. code-block:: text

   build/synth/elster_prach.v        174000b497762b8f...
   build/pnr/14_final.def            790b623d15ed2f26...
   build/eco1/pnr/eco.def            2df6780453d9e210...
   build/eco2/pnr/eco.def            77c5d060d687453e...
   build/pnr/elster_prach.gds        8a501384519b085f...
   build/eco1/pnr/elster_prach.gds   c3437588d73f953f...
   build/eco2/pnr/elster_prach.gds   b84e6f4701550710...

The late-change stage's timing check found both changes met before any repair, so the repair did
nothing (``reports/eco_repair.rpt``, the stage's own figures on the flow's extraction):

.. code-block:: text

   eco1  pass 0  change setup +51.0 ps  change hold +72.2 ps  block setup +51.0 ps  block hold +6.9 ps  130 spares  233 nets
   eco2  pass 0  change setup +43.2 ps  change hold +59.5 ps  block setup +43.2 ps  block hold +6.6 ps  106 spares  157 nets

The project's own checks passed on each revision in the same build: every testbench run in the
four-state simulator, scan flush of all 17 chains on the base and on each changed netlist, SLVT share
(10.6% of 55,140 cells), the floorplan check, the four-state reset check, each change's spare count
(130 and 106 gates, no flop, no cell added, moved, removed or resized), both equivalence proofs of
each changed netlist, and the hand-off checks of each revision's views.

3 Figures
=========

Setup at SS is +64.7 ps on the base and +58.6 and +58.1 ps on eco1 and eco2, and hold at FF is
+7.4 ps on all three, as in run 17. The static drop is 2.84% on each. Power at TT on the workload is
95.62 mW on the base and eco1 and 95.63 mW on eco2, 0.04 mW below run 17 because the testbench's
new draws changed the workload's samples (run 18). Lines and branches are covered to 99.62% and
99.58% on the base (99.4% of branches in run 17), with the held-result case of the ``backpressure``
run and the short occasion of the ``core_reset`` run. Of sign-off's default mutant draw, 29 of 30
are caught on every revision, and 17 of 20 in control logic on
the base and eco2 and 16 of 20 on eco1. Eco1's control draw now holds the
fit's idle term (design review, G4), which no port test can catch, in place of a caught mutant.

4 Not run or not checked
========================

DRC ran on sign-off's sample of windows. Figures that touch the SRAMs are estimates on their
typical-only views. The decap's leakage rests on a SPICE model. Sign-off's second mutant draw still
fails its bar (run 20) and is not part of the release bars.
