==================================================
Run 38: release 1.6, clean build and release bars
==================================================

1 Run
=====

A fresh clone of commit 34d02e8, the release commit, with an empty build folder and the locked
limits beside it, ran

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release

It synthesized the RTL at 0.909 ns, ran every layout stage of base 1.6, applied the two late
changes' patches to copies of the checkout, made each change on spares on the database of the
revision before, wrote the GDS, views and picture of each revision, ran the project's own checks of
each revision (the routed netlist's scan flush among them) and then the whole sign-off of base,
eco1 and eco2 with the release bars, two at a time under the slot locks. Continuous integration
(``.ci/run`` on a clean clone with an empty home) ran on the same commit beside it and passed in 16
minutes.

The run took 97 minutes. The base's layout was finished 3 minutes after the start and the late
changes' layouts 7 minutes after it. Base and eco1 signed off side by side and finished 53 and 58
minutes after the start, and eco2 took the base's slot and finished 97 minutes after the start.

2 Results
=========

.. code-block:: text

   base  PASS  goals        3 of 3 items passed, 0 s
   base  PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco1  PASS  frozen       14 of 14 items passed, 284 s
   eco1  PASS  goals        7 of 7 items passed, 0 s
   eco1  PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco2  PASS  frozen       12 of 12 items passed, 206 s
   eco2  PASS  goals        7 of 7 items passed, 0 s
   eco2  PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` states ``"release": true`` and an empty list of checks not run. The record
check of each revision found every recorded figure within 2% of ``runs/signoff.csv`` (commit
34d02e8, runs 36 and 37).

The layouts and streams are byte for byte those of runs 36 and 37:

.. code-block:: text

   cmp: identical  pnr/14_final.def, pnr/elster_prach.gds, synth/elster_prach.v
   cmp: identical  eco1/pnr/eco.def, eco1/pnr/elster_prach.gds
   cmp: identical  eco2/pnr/eco.def, eco2/pnr/elster_prach.gds

The figures are therefore those of runs 36 and 37, which the README gives beside base 1.5's.

.. table:: Release 1.6 beside release 1.5 (run 34)

   ==============================  ====================  ====================
   Figure                          Release 1.5, base     Release 1.6, base
   ==============================  ====================  ====================
   Setup, functional               +33.6 ps              +31.6 ps
   Hold, functional, FF            +5.7 ps               +2.1 ps
   Setup and hold, shift           +565.9, +5.7 ps       +574.8, +2.1 ps
   Hold buffers                    1,134                 541
   Hold and repair cells, area     595.96 um2            536.49 um2
   Power on the workload           67.34 mW              67.04 mW
   Clock power                     5.41 mW               5.19 mW
   Wire length                     674,223 um            674,246 um
   Port skew, clock skew           36.6, 99.0 ps         28.2, 51.4 ps
   Clock-pin slew                  47.1 ps               47.6 ps
   Drop, VDD and VSS (workload)    1.68%, 1.23%          1.58%, 1.89%
   DRC, LVS                        0, pass               0, pass
   Mutants, all and control        29/30, 17/20          29/30, 17/20
   Lines and branches covered      99.62%, 99.58%        99.62%, 99.58%
   ==============================  ====================  ====================

Late changes: eco1 +35.3 ps and eco2 +38.9 ps on the changed paths (release 1.5: +33.4 and
+27.9 ps), both on the flow's extraction and without repair.
