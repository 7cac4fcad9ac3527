===================================================================
Run 37: late changes and held-open drop on base 1.6
===================================================================

1 Run
=====

Both late changes were made again on base 1.6's routed database (run 36), eco1 on the base and eco2
on eco1, in metal only on the base's spares, by the late-change stage of commit 387a8a4. The RTL,
model and bench patches and the patch script are release 1.5's, unchanged. Both were signed off in
the same ``make -j3 signoff SIGNOFF_FLAGS=--record`` run as the base. ``make drop-assumption``
then gave the drop with every SRAM gate held open on a copy of base 1.6, as run 33 did for base
1.5.

2 Late changes
==============

The stage met timing at its first pass on both changes, so no repair ran:

.. code-block:: text

   eco1  eco: 130 spares taken, 233 nets to route
   eco1  eco: pass 0, change setup +35.3 ps at SS, hold +58.9 ps at FF, timing met
   eco2  eco: 107 spares taken, 159 nets to route
   eco2  eco: pass 0, change setup +38.9 ps at SS, hold +49.3 ps at FF, timing met

.. table:: Late changes on base 1.6 beside base 1.5

   ===============================  ==================  ==================
   Figure                           eco1 (1.5)          eco2 (1.5)
   ===============================  ==================  ==================
   Spares taken                     130 (130)           107 (107)
   Nets routed again                233 (233)           159 (159)
   Change setup, flow               +35.3 ps (+33.4)    +38.9 ps (+27.9)
   Change hold, flow                +58.9 ps (+64.4)    +49.3 ps (+50.2)
   Cells added, moved, resized      0, 0, 0             0, 0, 0
   ===============================  ==================  ==================

Both changes keep the 20 ps that the plan asks of them on the flow's extraction, eco1 by 15.3 ps
and eco2 by 18.9 ps. Eco2's path, the combine's window register into its truncation registers, gained
11.0 ps against base 1.5. The changed paths were not traced further.

Eco1 ended in SIGNOFF PASS with 29 checks passed (``frozen`` among them), setup +31.6 ps, hold
+2.1 ps and 67.04 mW. Eco2 ended in SIGNOFF PASS with 29 checks passed, setup +32.1 ps, hold
+2.1 ps and 67.05 mW.

The spare list was written again from base 1.6's layout (``make spare-list``). The spares' table is
unchanged, and the farthest placed cell stands 19.9 um from a cluster, as in base 1.5.

3 Drop with every SRAM gate held open
=====================================

.. code-block:: text

   Figure              base                    drop                    Limit
   power_mw                            67.041                 100.499
   clock_power_mw                       5.191                   5.410
   VDD drop (%)                        1.5840                  1.7463      3
   VSS drop (%)                        1.8864                  1.9311      3
   VDD worst at                      _070657_                _070657_
   VSS worst at        clkbuf_leaf_5__011048_  clkbuf_leaf_5__011048_
   PASS: every rail of every run within 3%

With every SRAM gate held open the block draws 100.50 mW, and the worst drop is 1.75% on VDD and
1.93% on VSS, within the 3% limit on both rails (1.84% and 1.62% on base 1.5). The held-open copy
differs from the base in the 22 gates' enables, tied high by spares, and in their 44 nets.

4 Not checked
=============

The farthest spare from the registers of each change was not measured for this run. The drop copy
was signed off for power and drop alone.
