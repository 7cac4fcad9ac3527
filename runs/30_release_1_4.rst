==================================================
Run 30: release 1.4, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit 27a76a7, the release commit (tag ``v1.4``), with an empty build folder and
the locked limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4

It synthesized the RTL at 0.909 ns, ran every layout stage of base 1.4, applied the two late
changes' patches to copies of the checkout, made each change on spares on the database of the
revision before, wrote the GDS, views and picture of each revision, ran the project's own checks of
each revision and then the whole sign-off of base, eco1 and eco2 with the release bars, two at a
time under the slot locks.

The run took 101 minutes. The builds to GDS and views of all three revisions ended 9
minutes after the start. Base and eco1 signed off side by side and finished 47 and 53 minutes after
the start, and eco2 took the base's slot and finished 101 minutes after the start.

2 Results
=========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 177 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The goals of
each revision include the locked power goal of at most 72 mW on the workload at 0.909 ns. The
record check of each revision found every recorded figure within ``runs/signoff.csv`` (commit
6c68a18, runs 27 and 28).

The synthesized netlist, the layouts and the streams are byte for byte those of runs 27 and 28:

.. code-block:: text

   build/synth/elster_prach.v        e1754baac004ccdf...
   build/pnr/14_final.def            0e078d093f7f389d...
   build/eco1/pnr/eco.def            869ee58979a98b0a...
   build/eco2/pnr/eco.def            68a7bde31968f8e8...
   build/pnr/elster_prach.gds        9d44afc1d568ee5e...
   build/eco1/pnr/elster_prach.gds   b1fc53f02d822643...
   build/eco2/pnr/elster_prach.gds   2c8ce69f3e05c6be...

.. table:: Release 1.4 beside release 1.3 (run 25)

   ==============================  ==================  ==================  ==================
   Figure                          base                eco1                eco2
   ==============================  ==================  ==================  ==================
   Period                          0.909 ns (1.0)      0.909 ns (1.0)      0.909 ns (1.0)
   Setup at SS                     +20.8 ps (+28.1)    +20.8 ps (+14.1)    +20.8 ps (+13.9)
   Hold at FF                      +8.0 ps (+8.2)      +8.0 ps (+8.2)      +7.9 ps (+8.2)
   Power on the workload           67.13 mW (62.02)    67.13 mW (62.02)    67.14 mW (62.02)
   Drop, worst rail                1.59% (2.35%)       1.59% (2.35%)       1.59% (2.35%)
   Clock skew, port skew           35.3, 21.0 ps       35.3, 21.0 ps       35.1, 21.0 ps
   Clock-pin slew                  46.3 ps (38.2)      46.3 ps (38.2)      46.3 ps (38.2)
   Nets routed again                                   233 (239)           159 (158)
   Mutants, all and control        29/30, 17/20        29/30, 17/20        29/30, 17/20
   ==============================  ==================  ==================  ==================

The layout picture in ``doc/images/final.png`` is this run's base 1.4, drawn by ``flow/draw.tcl``.

3 Not checked
=============

The held-open drop (run 29) is not part of this run; it was taken on a copy of the base with
sign-off's power and drop checks alone. Continuous integration passed on commit 3aa8597, and the
commits after it up to the release commit change only the record file, run records and documents.
