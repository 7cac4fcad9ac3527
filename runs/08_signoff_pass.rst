==============================================
Run 8: separated lane regions and sign-off
==============================================

1 Run
=====

The fix of run 6 went into the floorplan's macro stage (commit "End the lane regions clear of the
bank rows"), and the whole flow was rebuilt from the floorplan to the final stage, the GDS and the
views (``make final gds views``). The layout equals the trial of run 6: setup +31.9 ps at SS and hold
+5.3 ps at FF by the flow's own extraction, no overflow, 33 router markers of the known kinds. The
pending row for placement was then removed, and the whole sign-off ran on this layout with
``--record`` in 40 minutes at four jobs.

2 Results
=========

Every check passed, and the five that do not apply to this block said why.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    6 of 6 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 81 s
   PASS  crossings    7 of 7 items passed, 246 s
   PASS  placement    4 of 4 items passed, 282 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  grid         7 of 7 items passed, 373 s
   PASS  bench        14 of 14 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 439 s
   PASS  parasitics   3 of 3 items passed, 752 s
   PASS  electrical   13 of 13 items passed, 752 s
   PASS  slack        39 of 39 items passed, 753 s
   PASS  corners      11 of 11 items passed, 755 s
   PASS  power        4 of 4 items passed, 755 s
   PASS  equiv        6 of 6 items passed, 812 s
   PASS  rtl          7 of 7 items passed, 935 s
   PASS  macros       11 of 11 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  constrained  19 of 19 items passed, 1160 s
   PASS  exceptions   3 of 3 items passed, 1160 s
   PASS  clocks       16 of 16 items passed, 1160 s
   PASS  sdc          21 of 21 items passed, 1160 s
   PASS  routing      6 of 6 items passed, 1214 s
   PASS  gatesim      20 of 20 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  mutants      2 of 2 items passed, 2010 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elster_prach-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the sign-off figures with those of run 7.

.. table:: Sign-off figures

   ==========================  ==================  ==================
   Figure                      Run 7 (layout 5)    Run 8
   ==========================  ==================  ==================
   Setup slack (SS)            +22.4 ps            +40.0 ps
   Hold slack (FF)             +6.8 ps             +5.2 ps
   Clock-pin slew (TT)         51.3 ps             45.2 ps
   Clock skew                  48.4 ps             39.3 ps
   Port skew                   24.2 ps             17.5 ps
   Clock latency (SS)          253 ps              247 ps
   Power (TT, workload)        95.0 mW             95.2 mW
   Static IR drop              2.63%               2.67% (18.7 mV)
   Router violations           0                   0
   DRC                         0                   0
   Checks failed               1                   0
   ==========================  ==================  ==================

3 Unchecked
===========

As in run 7, the DRC deck ran on a sample of the die's windows, the SRAMs are black boxes in the
decks and typical-only views in timing, and their power and the drop are estimates. The hand-off
abstract is still the bounding box with the notch blocked, which no sign-off check judges (project
row ``abstract_outline`` in the pending list).
