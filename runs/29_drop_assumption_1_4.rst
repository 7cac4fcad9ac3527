=========================================================
Run 29: drop of base 1.4 with every SRAM gate held open
=========================================================

1 Run
=====

``make drop-assumption`` on base 1.4 (commit 8b5c6fd for the layout, run 27 for the base's
figures). It copies the routed base, holds the 22 SRAM clock gates' enables high with 22 spares,
routes the touched nets in metal, and gives the copy sign-off's power and drop checks alone. The
copy is not handed off. The power breakdown confirmed that every SRAM was clocked on every cycle
of the workload in the copy.

2 Result
========

.. code-block:: text

   Figure              base                    drop                    Limit
   power_mw                            67.131                 100.623
   macro_power_mw                      40.253                  73.490
   VDD drop (%)                        1.5559                  1.7047      3
   VSS drop (%)                        1.5900                  1.6454      3
   PASS: every rail of every run within 3%

.. table:: Drop per rail beside release 1.3

   ===============================  ================  ================  ================
   Load                             Power             VDD               VSS
   ===============================  ================  ================  ================
   1.3 workload (run 22)            62.02 mW          2.35%             1.77%
   1.3 every SRAM clocked (run 23)  92.26 mW          2.69%             2.01%
   1.4 workload (run 27)            67.13 mW          1.56%             1.59%
   1.4 every SRAM clocked           100.62 mW         1.70%             1.65%
   ===============================  ================  ================  ================

Without grid work the held-open drop at 1.1 GHz was estimated at about 2.99% on VDD. With the M7
and M8 straps at 10 um it is 1.70%, and the worst point moved from the grid's straps to a clock
buffer's rail. M9, its pitch and the 52 feed points of each rail are unchanged.

The grid was chosen from the strap model in the layout settings, not from a drop map of a held-open
copy of the old grid, which was not run at the grade.
