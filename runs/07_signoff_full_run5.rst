=====================================
Run 7: whole sign-off of layout 5
=====================================

1 Run
=====

The whole sign-off ran on the layout of run 5 and wrote its figures to the run table of sign-off
(``--record``). It took 40 minutes at four jobs. A rebuild of the layout from the same scripts
afterwards gave a DEF identical to the one judged.

2 Results
=========

27 checks passed and only placement failed, on the same 99 cells of overlapping regions as in
run 4:

::

   FAIL  placement    3 of 4 items passed, 341 s
           fail legal: check_placement: region placement (99): _057718_, _057720_ and 97 more
   SIGNOFF FAIL elster_prach-base (not signed off): 27 passed; failed: placement

The port buffers cleared the electrical check, the SRAM leaves the clock slew, the crossing entries
the crossings check, and the compile that had stopped in run 4 went through.

.. table:: Sign-off figures before and after

   ==========================  ==================  ==================
   Figure                      Run 4 (layout 3)    Run 7 (layout 5)
   ==========================  ==================  ==================
   Setup slack (SS)            +29.7 ps            +22.4 ps
   Hold slack (FF)             +4.5 ps             +6.8 ps
   Clock-pin slew (TT)         81.6 ps             51.3 ps
   Clock skew                  55.6 ps             48.4 ps
   Port skew                   35.9 ps             24.2 ps
   Clock latency (SS)          247 ps              253 ps
   Power (TT, workload)        95.1 mW             95.0 mW
   Static IR drop              2.88%               2.63% (18.4 mV)
   Router violations           0                   0
   DRC                         0                   0
   Checks failed               6                   1
   ==========================  ==================  ==================

3 Unchecked
===========

The DRC deck ran on 126 of the die's 630 windows, and 73,778 markers of rules that stock blocks
break too were not judged. The SRAMs are black boxes in the decks and typical-only views in timing,
so their paths, their power and the drop are estimates. The equivalence to the RTL rests on random
runs for 904 of 30,576 compare points in the lanes' multipliers.
