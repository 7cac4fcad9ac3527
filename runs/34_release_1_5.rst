==================================================
Run 34: release 1.5, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit 5b6a559, the release commit (tag ``v1.5``), with an empty build folder and
the locked limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release

It synthesized the RTL at 0.909 ns, ran every layout stage of base 1.5, applied the two late
changes' patches to copies of the checkout, made each change on spares on the database of the
revision before, wrote the GDS, views and picture of each revision, ran the project's own checks of
each revision (the routed netlist's scan flush among them) and then the whole sign-off of base,
eco1 and eco2 with the release bars, two at a time under the slot locks. Continuous integration ran
on the same commit beside it and passed.

The run took 86 minutes. The base's layout was finished 3 minutes after the start and the
views of all three revisions 9 minutes after it. Base and eco1 signed off side by side and finished
46 and 51 minutes after the start, and eco2 took the base's slot and finished 86 minutes after
the start.

2 Results
=========

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       14 of 14 items passed, 244 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       12 of 12 items passed, 174 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The record
check of each revision found every recorded figure within 2% of ``runs/signoff.csv`` (commit
5b6a559, runs 32 and 33).

The layouts and streams are byte for byte those of runs 32 and 33:

.. code-block:: text

   cmp: identical  pnr/14_final.def, pnr/elster_prach.gds, synth/elster_prach.v
   cmp: identical  eco1/pnr/eco.def, eco1/pnr/elster_prach.gds
   cmp: identical  eco2/pnr/eco.def, eco2/pnr/elster_prach.gds

The figures are therefore those of runs 32 and 33, which the README gives beside base 1.4's.

.. table:: Release 1.5 beside release 1.4 (run 30)

   ==============================  ====================  ====================
   Figure                          Release 1.4, base     Release 1.5, base
   ==============================  ====================  ====================
   Setup, functional               +20.8 ps              +33.6 ps
   Hold, functional                +8.0 ps               +5.7 ps
   Setup and hold, shift           +573.6, +8.0 ps       +565.9, +5.7 ps
   Hold buffers                    5,338                 1,134
   Hold and repair cells, area     843.32 um2            595.96 um2
   Standard-cell area              8,963.51 um2          8,716.08 um2
   Power on the workload           67.13 mW              67.34 mW
   Wire length                     705,058 um            674,222 um
   Port skew, clock skew           21.0, 35.3 ps         36.6, 99.0 ps
   Clock-pin slew                  46.3 ps               47.1 ps
   Drop, VDD and VSS (workload)    1.56%, 1.59%          1.68%, 1.23%
   DRC, LVS                        0, pass               0, pass
   Mutants, all and control        29/30, 17/20          29/30, 17/20
   Lines and branches covered      99.62%, 99.58%        99.62%, 99.58%
   ==============================  ====================  ====================

Late changes: eco1 +33.4 ps and eco2 +27.9 ps on the changed paths (release 1.4: +72.7 and
+43.8 ps), both on the flow's extraction and without repair.
