==================================================
Run 40: release 1.7, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit 14c9f3e, the release commit, with an empty build folder and the locked
limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release

It synthesized the RTL at 0.909 ns, ran every layout stage of base 1.6, applied the two late
changes' patches to copies of the checkout, made each change on spares on the database of the
revision before, wrote the GDS, views and picture of each revision, ran the project's own checks of
each revision and then the whole sign-off of base, eco1 and eco2 with the release bars, two at a
time under the slot locks. Continuous integration (``.ci/run`` on a clean clone with an empty home)
ran on the same commit beside it and passed in 17 minutes.

The run took 107 minutes. The base's layout was finished 4 minutes after the start and the late
changes' layouts 8 minutes after it. Base and eco1 signed off side by side and finished 57 and 62
minutes after the start, and eco2 took the base's slot and finished 107 minutes after the start.

2 Results
=========

.. code-block:: text

   base  PASS  goals        3 of 3 items passed, 0 s
   base  PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco1  PASS  frozen       14 of 14 items passed, 274 s
   eco1  PASS  goals        7 of 7 items passed, 0 s
   eco1  PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco2  PASS  frozen       12 of 12 items passed, 215 s
   eco2  PASS  goals        7 of 7 items passed, 0 s
   eco2  PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The record
check of each revision found every recorded figure within 2% of ``runs/signoff.csv`` (commit
14c9f3e: the base's rows from run 36, the late changes' from run 39).

The netlists, layouts and streams are byte for byte those of the build folder of run 39, in which
base 1.6 was built again with run 36's wire length:

.. code-block:: text

   cmp: identical  pnr/14_final.def, pnr/elster_prach.gds, synth/elster_prach.v
   cmp: identical  eco1/pnr/eco.def, eco1/pnr/elster_prach.gds, eco1/synth/elster_prach.v
   cmp: identical  eco2/pnr/eco.def, eco2/pnr/elster_prach.gds, eco2/synth/elster_prach.v

The figures are therefore those of runs 36 and 39, which the README gives.

3 Not checked
=============

The base's layout was not compared byte for byte with release 1.6's, whose build folder was not at
hand. Its wire length is run 36's (674,246 um), and the record check found every recorded figure
within 2% of run 36's.
