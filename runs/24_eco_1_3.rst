==============================================================
Run 24: both late changes made again on base 1.3, metal only
==============================================================

1 Run
=====

Both late changes (specification, sections 9.1 and 9.2) were made again on base 1.3's routed
database (run 22), eco1 on the base and eco2 on eco1, in metal only on the base's spares. Their RTL,
model and bench patches are release 1.2's and applied to the release 1.3 RTL without change. The
layouts were built with ``make eco2 THREADS=8`` at commit 5a568d1, and both were signed off with

.. code-block:: text

   make -j2 signoff-eco1 signoff-eco2 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6 THREADS=4

at commit c037be2, which also ran each change's project checks. Each stage takes about a minute in
three sessions (edits, route of the touched nets, final database).

2 Changes to the stage
======================

Three changes to the late-change stage were needed on base 1.3:

- Synthesis of base 1.3 carries the first-eligible index bit 0 only inverted, and bit 4 in both
  polarities. The patch script (``scripts/eco_patch.py``, commit 144c7f4) now attaches at such a
  bit through a spare inverter into the cone, and gives the bit's sinks the cone's bit through
  another. Eco1 therefore takes 32 spare inverters where release 1.2 took 26.
- The route of the touched nets calls the router up to three times. Before each further call it
  takes up the wires of the routed nets that are still in a violation. A violation against a held
  net makes the stage route that held net again in a second session, and any violation left fails
  the stage (``flow/eco_route.tcl``, commit c198621).
- Two spares are barred (``flow/eco_settings.tcl``). Both are AO22x1 cells whose B1 and B2 pins the
  router could not reach with two nets of a change without an end-of-line violation between them
  on M2. Three calls left the violation each time: scheduler spare 184 with eco1's nets (commit
  c198621), and combine spare 127 with eco2's ``cfg_window[0]`` and ``u_combine.half[1]``
  (commit 5a568d1). Eco1 takes no combine spare, so its layout is the same with either list.

With both spares barred, the first router call left no violation between routed nets in either
change:

.. code-block:: text

   eco: 66262 nets held with 1525059 special shapes, 239 nets to route
   eco: route call 1 leaves 0 violations between routed nets and 0 held nets beside violations
   eco: 66449 nets held with 1531387 special shapes, 158 nets to route
   eco: route call 1 leaves 0 violations between routed nets and 0 held nets beside violations

Before combine spare 127 was barred, eco2's three calls each left three markers between
``_000472_`` and ``_008651_`` on M2 at (203.41, 72.20) um, and the stage stopped with
``eco: 3 violations between routed nets are left after 3 calls``.

3 Results
=========

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 243 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       12 of 12 items passed, 236 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote the 14 figures of each revision to ``runs/signoff.csv`` (commit f9a49a4)
and did not compare them. The goals read 62.02 mW against the power goal of 66 mW, 0 cells added,
0 moved, and 239 (eco1) and 158 (eco2) nets routed again, the counts that the stage routed. The
frozen check found no change in ports, pins, pin order, outline, clock tree and base layers, nor on
V5 and up (eco1) or V6 and up (eco2).

``make eco1-compare`` and ``make eco2-compare`` count the spares whose connections changed:

.. table:: Spares taken

   ==========================  ==================  ==================
   Figure                      eco1                eco2
   ==========================  ==================  ==================
   Gates taken (limit 149)     136                 106
   Flops taken (limit 3)       0                   0
   Cells added, removed,       0, 0, 0, 0          0, 0, 0, 0
   moved, resized
   Distance to registers       4.2 um at most,     3.9 um at most,
                               2.4 on average,     2.1 on average,
                               from 101 registers  from 77 registers
   Inverters (INVx2)           32                  18
   Nets routed again           239                 158
   ==========================  ==================  ==================

Release 1.2 took 130 and 106 spares and routed 233 and 157 nets again (run 21).

The stage times each change at SS and FF on the flow's extraction and repairs a miss in metal
alone. Both changes met timing before repair, so no repair pass ran and no spare buffer was taken;
the figures after the stage are those before repair.

.. table:: The stage's timing before repair (flow's extraction)

   ==========================  ==================  ==================
   Figure                      eco1                eco2
   ==========================  ==================  ==================
   Change's setup, SS          +6.6 ps             +45.3 ps
   Change's hold, FF           +72.7 ps            +53.1 ps
   Block's setup, SS           +6.6 ps             +6.5 ps
   Block's hold, FF            +8.6 ps             +8.6 ps
   Repair passes               0                   0
   ==========================  ==================  ==================

The figures below are sign-off's, on base 1.3 (run 22) and after each change.

.. table:: Sign-off figures

   =============================  ===============  ===============  ===============
   Figure                         Base 1.3         eco1             eco2
   =============================  ===============  ===============  ===============
   Setup, func, SS                +28.1 ps         +14.1 ps         +13.9 ps
   Hold, func, FF                 +8.2 ps          +8.2 ps          +8.2 ps
   Setup and hold, shift          +608.9, +8.2 ps  +608.9, +8.2 ps  +608.9, +8.2 ps
   Port skew, clk, SS             19.6 ps          19.6 ps          19.4 ps
   Clock-pin slew, TT             38.2 ps          38.2 ps          38.2 ps
   Power at TT, workload          62.02 mW         62.02 mW         62.02 mW
   Static drop, VDD and VSS       2.35%, 1.77%     2.35%, 1.77%     2.35%, 1.77%
   Wire length                    733,375 um       735,113 um       735,920 um
   Mutants, all and control       29/30, 16/20     29/30, 16/20     29/30, 17/20
   Lines, branches                99.62%, 99.58%   99.62%, 99.59%   99.62%, 99.59%
   =============================  ===============  ===============  ===============

The block's worst setup path on both changes is eco1's, from ``u_scheduler.entry_valid[7]`` through
the cone to ``u_scheduler.plan_split[0]`` (+14.1 ps; +58.6 ps in release 1.2). On the flow's
extraction the change's worst path, from ``entry_started[0]`` to the same register, passes four
spares (two inverters, an OAI21 and an AOI21) for 74 ps, between 14 cells of base logic ahead of
them and 10 behind them, which take the rest of its 920 ps. Base 1.3's own worst path is 36.6 ps below release 1.2's, and that
loss was not traced further (run 22). Eco2's own worst setup path keeps +45.3 ps on the flow's
extraction. The worst hold path of every revision is the base's scan hop from
``g_lane[0].u_lane.tbl_rdata[25]`` to ``tbl_rdata[3]`` (+8.2 ps at FF).

The project's checks of each change passed: scan flush of all 17 chains of the changed netlist, the
four-state reset check on the patched RTL, both equivalence proofs (the layout's netlist against
the synthesized patched RTL, and that netlist against the patched RTL, all four exit 0) and the
hand-off checks of its views.

Sign-off's default mutant draw on the patched RTL leaves the survivors of base 1.3's draw
(run 22), renumbered where the patch moves lines: lane 5 ``tbl_rdata[6]`` stuck at 1, the fit's
idle term, ``dump_load`` inverted in lanes 4 and 5, and the scheduler's ``split_due`` term. None
lies in the late changes' logic or in the SRAM gates' enables. On eco2 the fit's idle term is not
drawn, so its control draw gives 17 of 20.

4 Not run or not checked
========================

- The direct proof of the layout's netlist against the patched RTL was not run again; it gave no
  answer in earlier releases, so the two-step proof stands.
- The barred spares were found by the router's own report on base 1.3. No rule bars the other
  AO22x1 spares, of which eco1 takes 13 and eco2 12, and all of those routed clean here.
- DRC ran on 126 of the die's 630 windows, the sample that sign-off draws.
