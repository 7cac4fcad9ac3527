===================================================================
Run 33: late changes and held-open drop on base 1.5
===================================================================

1 Run
=====

Both late changes were made again on base 1.5's routed database (run 32), eco1 on the base and eco2
on eco1, in metal only on the base's spares, by the late-change stage of commit 434161f. The RTL,
model and bench patches and the patch script are release 1.4's, unchanged. Both were signed off
in the same ``make -j3 signoff SIGNOFF_FLAGS=--record`` run as the base. ``make drop-assumption``
then gave the drop with every SRAM gate held open on a copy of base 1.5, as run 29 did for base 1.4.

2 Late changes
==============

The stage met timing at its first pass on both changes, so no repair ran:

.. code-block:: text

   eco1  eco: 130 spares taken, 233 nets to route
   eco1  eco: pass 0, change setup +33.4 ps at SS, hold +64.4 ps at FF, timing met
   eco2  eco: 107 spares taken, 159 nets to route
   eco2  eco: pass 0, change setup +27.9 ps at SS, hold +50.2 ps at FF, timing met

.. table:: Late changes on base 1.5 beside base 1.4

   ===============================  ==================  ==================
   Figure                           eco1 (1.4)          eco2 (1.4)
   ===============================  ==================  ==================
   Spares taken                     130 (130)           107 (107)
   Nets routed again                233 (233)           159 (159)
   Farthest spare from a register   2.7 um (2.7)        4.5 um (4.2)
   Change setup, flow               +33.4 ps (+72.7)    +27.9 ps (+43.8)
   Change hold, flow                +64.4 ps (+58.9)    +50.2 ps (+48.8)
   Cells added, moved, resized      0, 0, 0             0, 0, 0
   ===============================  ==================  ==================

Both changes keep the 20 ps that the plan asks of them on the flow's extraction, eco1 by 13.4 ps
and eco2 by 7.9 ps. Their margins shrank against base 1.4 with the same setup uncertainty held on
the plan and truncated registers in placement and repair. The changed paths were not traced
further.

Eco1 ended in SIGNOFF PASS with 29 checks passed (``frozen`` among them), setup +32.6 ps, hold
+5.7 ps and 67.34 mW. Eco2 ended in SIGNOFF PASS with 29 checks
passed, setup +32.1 ps, hold +5.7 ps and 67.35 mW.

The spare list was written again from base 1.5's layout (``make spare-list``). The spares'
table is unchanged, and the farthest placed cell stands 19.9 um from a cluster (19.8 um in base
1.4).

3 Drop with every SRAM gate held open
=====================================

.. code-block:: text

   Figure              base                    drop                    Limit
   power_mw                            67.341                 100.831
   VDD drop (%)                        1.6817                  1.8443      3
   VSS drop (%)                        1.2320                  1.6183      3
   PASS: every rail of every run within 3%

.. table:: Drop per rail beside release 1.4

   ===============================  ================  ================  ================
   Load                             Power             VDD               VSS
   ===============================  ================  ================  ================
   1.4 workload (run 27)            67.13 mW          1.56%             1.59%
   1.4 every SRAM clocked (run 29)  100.62 mW         1.70%             1.65%
   1.5 workload (run 32)            67.34 mW          1.68%             1.23%
   1.5 every SRAM clocked           100.83 mW         1.84%             1.62%
   ===============================  ================  ================  ================

The worst VDD point is a clock leaf buffer's rail in both runs. As in run 29, only sign-off's
power and drop checks ran on the copy.
