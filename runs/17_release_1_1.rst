==================================================
Run 17: release 1.1, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit 8b74b29, the release commit (tag ``v1.1``), with an empty build folder and
the locked limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_JOBS=4

It synthesized the RTL, ran every layout stage of base 1.1 from the floorplan to fill, spares and
decap included, applied the two late changes' patches to copies of the checkout, synthesized each
patched RTL and each change's cone on the spare masters, made each change on spares on the database
of the revision before, wrote the GDS, views and picture of each revision, ran the project's own
checks of each revision and then the whole sign-off of base, eco1 and eco2 with the release bars,
two at a time under the slot locks.

The run took 83 minutes. Base and eco1 signed off side by side and finished 44 and 47 minutes
after the start, and eco2 took the first free slot and finished 83 minutes after the start.
The host's used memory peaked at 29.2 GB in this run, with two sign-offs running.

2 Results
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       14 of 14 items passed, 199 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 164 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The record check
of each revision found every recorded figure equal to that of runs 14, 15 and 16 in
``runs/signoff.csv``. The frozen check does not apply to the base, which has no start database.

The layouts and streams are byte for byte those of runs 14 to 16:

.. code-block:: text

   build/pnr/14_final.def            790b623d15ed2f26...
   build/eco1/pnr/eco.def            2df6780453d9e210...
   build/eco2/pnr/eco.def            77c5d060d687453e...
   build/pnr/elster_prach.gds        8a501384519b085f...
   build/eco1/pnr/elster_prach.gds   c3437588d73f953f...
   build/eco2/pnr/elster_prach.gds   b84e6f4701550710...

The project's own checks passed on each revision in the same build: scan flush of all 17 chains on
the base and on each changed netlist, SLVT share (10.6% of 55,140 cells), the floorplan check
(utilization 45.8% at the floorplan), the four-state reset check, each change's spare count (130 and
106 gates, no flop, no cell added, moved, removed or resized, macros and grid unchanged), both
equivalence proofs of each changed netlist, and the hand-off checks of each revision's views.

3 Figures
=========

The figures equal those of runs 14 to 16. Setup at SS is +64.7 ps on the base and +58.6 and +58.1 ps
on eco1 and eco2, whose worst path runs through the first change's cone. Hold at FF is +7.4 ps on
all three, at the write data of bank 1 of pair 7. The static drop is 2.85% and the power 95.66 mW
at TT (95.67 mW on eco2). The worst paths of each revision are named in runs 14, 15 and 16.

4 Not run or not checked
========================

DRC ran on sign-off's sample of windows. Figures that touch the SRAMs are estimates on their
typical-only views. The decap's leakage rests on a SPICE model.
