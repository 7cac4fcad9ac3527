=====================================================
Run 16: rounding and saturation on spares, metal only
=====================================================

1 Run
=====

The second late change (specification, section 9.2) was made on eco1's routed database (run 15) by
``make eco2``, in the same ``make signoff SIGNOFF_FLAGS=--record`` at commit 6268196, by the same
three sessions and splice as the first. The cone maps to 106 spare cells at its own 300 ps target.

2 Results
=========

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 203 s
   SIGNOFF PASS elster_prach-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in ports, pins, pin order, outline, clock tree and base layers, nor
on V6, M7, V7, M8, V8 and M9. M6 and V5 are not frozen for this change, because one touched net,
the old D net of ``u_combine.truncated[11]`` (``_035113_``), had M6 wiring in eco1's layout, which
goes when the register's D pin moves onto the cone's output and the net is routed again on M2 to M5.
The goals read 0 cells added, 0 moved, and 157 nets rerouted, the number that the stage routed.

``make eco2-compare`` counts the spares whose connections changed:

.. code-block:: text

   gates taken      106 (limit 149)
   flops taken      0 (limit 3)
   instances        106 (limit 300)
   cells added      0
   cells removed    0
   cells moved      0
   cells resized    0
   to registers     3.5 um at most, 1.9 um on average, from 77 registers
   taken  AO22x1_ASAP7_75t_L     12
   taken  AOI21x1_ASAP7_75t_L    12
   taken  INVx2_ASAP7_75t_L      18
   taken  NAND2x1_ASAP7_75t_L    18
   taken  NAND3x1_ASAP7_75t_L    2
   taken  NOR2x1_ASAP7_75t_L     13
   taken  NOR3x1_ASAP7_75t_L     2
   taken  OA22x2_ASAP7_75t_L     13
   taken  OAI21x1_ASAP7_75t_L    11
   taken  XNOR2x1_ASAP7_75t_L    2
   taken  XOR2x1_ASAP7_75t_L     3
   result           PASS

All 106 came from the combine bank, within 3.5 um of a register of the combine's dumps, its
truncation register or the window register.

The figures below are sign-off's, before the change (run 15) and after it.

.. table:: Timing of the second change

   =============================  ===================  ===================
   Figure                         eco1 (run 15)        eco2 (run 16)
   =============================  ===================  ===================
   Setup, func, SS                +58.6 ps             +58.1 ps
   Hold, func, FF                 +7.4 ps              +7.4 ps
   Setup and hold, shift          +601.8, +7.4 ps      +601.8, +7.4 ps
   Power at TT                    95.66 mW             95.67 mW
   Wire length                    696,572 um           697,648 um
   =============================  ===================  ===================

The block's worst setup path stays the first change's (``u_scheduler.entry_started[2]`` to
``u_scheduler.plan_split[0]``, +58.1 ps), and its worst hold path the base's at the write data of
pair 7 (+7.4 ps). The second change's own worst setup path runs from
``u_ring_node.u_regs.cfg_window[4]`` through the round-bit choice to ``u_combine.truncated[11]``
(+43.2 ps at the flow's extraction), limited by the window's 31-way selection of the round bit. Its
worst hold path runs from ``cfg_window[3]`` to ``u_combine.truncated[0]`` (+59.5 ps). No timing
repair was needed, so no spare buffer was taken.

The project's checks of eco2 passed: scan flush of all 17 chains, the four-state reset check on the
patched RTL, both equivalence proofs (exit 0) and the hand-off checks of its views.
