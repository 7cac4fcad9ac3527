==============================================
Run 15: priority issue on spares, metal only
==============================================

1 Run
=====

The first late change (specification, section 9.1) was made on base 1.1's routed database (run 14)
by ``make eco1``, in the same ``make signoff SIGNOFF_FLAGS=--record`` at commit 6268196. The stage
takes about 35 seconds in three sessions: the edits (``flow/eco.tcl``), the route of the touched
nets alone (``flow/eco_route.tcl``) and the final database (``flow/eco_finish.tcl``), with the
splice of the routed nets between the last two (``scripts/def_splice.py``).

2 Mapping
=========

The cone was first mapped for area at a 500 ps target, to the smallest spare sizes (xp33 and xp5),
in 131 cells. Placed on spares, its path from the candidate store through the index to
``u_scheduler.plan_split`` missed by 356 ps, because the index feeds the round's plan as well as the
next-index register, and the chain of 20 small gates took 770 ps. At 150 ps the same description
took 177 cells, over the gate limit. The spares became x1 sizes, and the cone's new find-first is
written as a tree of pairs, five levels deep. Mapped at the original 150 ps target it takes 130
cells, which is the mapping of this run.

3 Results
=========

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 197 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in ports, pins, pin order, outline, clock tree and base layers (the
same cells in the same places, fill and decap included), nor on V5, M6, V6, M7, V7, M8, V8 and M9.
The touched nets had no wiring above M5 in the base, and the change routes on M2 to M5. The goals
read 0 cells added, 0 moved, and 233 nets rerouted, the number of nets that the stage routed.

``make eco1-compare`` counts the spares whose connections changed:

.. code-block:: text

   gates taken      130 (limit 149)
   flops taken      0 (limit 3)
   instances        130 (limit 300)
   cells added      0
   cells removed    0
   cells moved      0
   cells resized    0
   to registers     2.6 um at most, 1.5 um on average, from 101 registers
   taken  AO22x1_ASAP7_75t_L     13
   taken  AOI21x1_ASAP7_75t_L    17
   taken  INVx2_ASAP7_75t_L      26
   taken  NAND2x1_ASAP7_75t_L    13
   taken  NAND3x1_ASAP7_75t_L    3
   taken  NOR2x1_ASAP7_75t_L     35
   taken  NOR3x1_ASAP7_75t_L     10
   taken  OAI21x1_ASAP7_75t_L    13
   result           PASS

All 130 came from the scheduler bank. The distance is from each taken spare to the nearest register
of the bank's patterns (the candidate store and the next-index register). The comparison was seen to
fail on a copy of this run's DEF with one spare moved by one site:

.. code-block:: text

   result           FAIL: 1 cells moved, first spare_scheduler_g00

and exited 1.

The figures below are sign-off's, before the change (run 14) and after it.

.. table:: Timing of the first change

   =============================  ===================  ===================
   Figure                         Base 1.1 (run 14)    eco1 (run 15)
   =============================  ===================  ===================
   Setup, func, SS                +64.7 ps             +58.6 ps
   Hold, func, FF                 +7.4 ps              +7.4 ps
   Setup and hold, shift          +601.8, +7.4 ps      +601.8, +7.4 ps
   Power at TT                    95.66 mW             95.66 mW
   Wire length                    695,003 um           696,572 um
   =============================  ===================  ===================

The change's own worst setup path is now the block's worst: from ``u_scheduler.entry_started[2]``
through the cone to ``u_scheduler.plan_split[0]`` (+58.6 ps at SS), limited by the cone's tree and
the plan logic behind the index. Its worst hold path runs from ``u_scheduler.entry_started[0]`` to
``u_scheduler.next_index[0]`` (+72.2 ps at FF, the flow's extraction). The block's worst hold path
is the base's, at the write data of pair 7. No timing repair was needed, so no spare buffer was
taken.

The project's checks of eco1 passed: scan flush of all 17 chains of the changed netlist, the
four-state reset check on the patched RTL, both equivalence proofs (the layout's netlist against the
synthesized patched RTL, and that netlist against the patched RTL, both exit 0), and the hand-off
checks of its views.

4 Not run or not checked
========================

The direct proof of the layout's netlist against the patched RTL ended with no answer (exit 2,
no relation found between the registers), as in release 1.0, so the two-step proof stands.
