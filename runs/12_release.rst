==================================================
Run 12: release 1.0, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit 7709fd1, the release commit (tag ``v1.0``), with an empty build folder and
the locked limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_JOBS=4

It synthesized the RTL, ran every layout stage of the base from the floorplan to fill, applied the
two late changes' patches to copies of the checkout, synthesized each patched RTL, ran each change's
layout stage on the database of the revision before, wrote the GDS, views and picture of each
revision, ran the project's own checks of each revision and then the whole sign-off of base, eco1 and
eco2 with the release bars, three runs side by side at four jobs each.

The first invocation asked for ``--release --record`` together. The sign-off command refuses that
pair, since a release run compares its figures with the record and does not write it, so that
invocation stopped at the base's sign-off once the three layouts had been built. The second
invocation, with ``--release`` alone, in the same clone and build folder, rebuilt no layout: it
built what the first had left (eco2's picture and views), ran the project's checks of each revision
again, since they are not files, and ran the three sign-offs. The figures in ``runs/signoff.csv`` are therefore still
those that runs 9, 10 and 11 recorded, and each release run's record check compared its figures with
them.

An earlier start at commit 705f45f stopped after four minutes: make had no rule for the netlist
that the final stage writes beside its database, which the hand-off views read. In the working
checkout the file existed from earlier builds, so only a build from an empty folder showed it.
Commit 7709fd1 gives those files a rule of their own.

The first invocation took 11 minutes (synthesis, the three layouts, most views and checks), the
second 51 (the remaining views, the checks and the three sign-offs side by side).

2 Results
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 254 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The lock check
ran in each configuration (the clone had the locked limits beside it) and passed. The frozen check
does not apply to the base, which has no start database.

The project's own checks passed on each revision in the same build: scan flush of all 17 chains on
the base and on each changed netlist, SLVT share (8.7% of 53,576 cells), the floorplan check
(utilization 45.8% over the L), the four-state reset check on each revision's RTL, each change's size,
macro and grid comparison (eco1 133 gates added, eco2 79, none moved, no flop, 22 macros unmoved,
power grid unchanged), the two equivalence proofs of each changed netlist (both EQUIVALENT), and the
hand-off checks of each revision's views (abstract with the L and a free notch, each mode's SDC
within 2.0 ps of the project's).

.. table:: Sign-off figures of the release runs

   ==========================  ==================  ==================  ==================
   Figure                      base                eco1                eco2
   ==========================  ==================  ==================  ==================
   Setup slack (SS, func)      +40.0 ps            +40.0 ps            +40.0 ps
   Hold slack (FF)             +5.2 ps             +5.2 ps             +5.2 ps
   Shift setup (SS)            +610.7 ps           +610.7 ps           +610.7 ps
   Clock skew                  39.3 ps             39.3 ps             39.3 ps
   Clock latency (SS)          247 ps              247 ps              247 ps
   Power (TT, workload)        95.2 mW             95.2 mW             95.2 mW
   Static IR drop              2.67%               2.67%               2.67%
   Placed cells                59,558              59,691              59,770
   Cells added, moved          n/a                 133, 0              79, 0
   Nets rerouted               n/a                 239                 140
   Occasion (workload)         215,946 cycles      215,946 cycles      215,946 cycles
   Lines, branches             99.6%, 99.4%        99.6%, 99.4%        99.6%, 99.5%
   Mutants, control mutants    29 of 30, 17 of 20  29 of 30, 17 of 20  29 of 30, 17 of 20
   DRC, router violations      0, 0                0, 0                0, 0
   ==========================  ==================  ==================  ==================

3 Reproduction
==============

The synthesized netlist, the base's final DEF and GDS, and each change's DEF and GDS have the same
SHA-256 as the files from which runs 9, 10 and 11 signed off:

.. code-block:: text

   build/synth/elster_prach.v        174000b497762b8f...
   build/pnr/14_final.def            62ab4ec503dd91a5...
   build/pnr/elster_prach.gds        78961ba73a45cbb0...
   build/eco1/pnr/eco.def            990993b094449c8f...
   build/eco1/pnr/elster_prach.gds   a653fd98bc451a9b...
   build/eco2/pnr/eco.def            caa871c4be4525e8...
   build/eco2/pnr/elster_prach.gds   0a99cf1f1184d084...

4 Unchecked
===========

As in runs 9 to 11: the DRC deck ran on 126 of the die's 630 windows, the SRAMs are black boxes in
the decks and typical-only views in timing, and their power and the drop are estimates. The mutant
survivors are the four listed in the README. The sign-off's rtl check compares 903 to 907 of 30,576
points on 20,000 random cycles rather than by proof, as it notes in each run.
