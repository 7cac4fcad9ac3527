===============================================
Run 10: first late change, priority first
===============================================

1 Change
========

The first late change (Elster-PRACH specification, section 9.1) starts stored candidates that
carry the priority flag ahead of the others. The RTL patch in ``eco/eco1`` alters only the eligible
vector in front of the registered find-first choice of the scheduler. The layout change ran on the
base's final database of runs 8 and 9 (``make eco1``, stage ``flow/eco.tcl``).

Synthesis had merged the eligible vector into the find-first, so no net of the base netlist carries
it for every candidate. The change therefore keeps the base's find-first, whose result is the index
over all candidates not yet started, and adds a second find-first over those among them with the
flag, and a choice between the two in front of the next-index register. The five nets of the base's
index were found by function: ``scripts/eco_patch.py`` simulated the start netlist on 1,024 random
states of the store's registers and matched each net against the base rule. The first attempt, which
masked the started flags in front of the existing find-first, added 320 ps to the issue logic's
longest path and missed setup by 206 ps at global route, so it was dropped before detailed routing.

2 Results
=========

.. code-block:: text

   eco1: 132 cells of the eco1 cone added
   eco: repair added 1 cells
   eco: 234 nets rerouted by the change
   PASS  frozen       6 of 6 items passed, 220 s
   figures: cells_added=133 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=239
   SIGNOFF PASS elster_prach-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The cone was mapped alone against a delay target (``eco/eco1/cone.sdc``), placed at the centre of
the cells it connects to and legalized with every other cell locked, so no start cell moved. Repair
was held to the change and added one buffer. The router rerouted 239 nets in all, 5 more than the
touched ones, and ended with the 33 known markers of the base, which sign-off's router and DRC
checks pass. Run time was 4 minutes.

The table compares the change's own paths and the block's worst slack before and after, from
sign-off's extraction (SS for setup, FF for hold).

.. table:: Timing before and after

   =====================================  ==============  ==============
   Path                                   Base (run 9)    eco1
   =====================================  ==============  ==============
   Setup to ``plan_cand``, SS             +150.6 ps       +73.3 ps
   Hold through the cone, FF              not present     +54.6 ps
   Hold to ``plan_cand``, FF              +35.6 ps        +35.6 ps
   Worst setup of the block, SS           +40.0 ps        +40.0 ps
   Worst hold of the block, FF            +5.2 ps         +5.2 ps
   Power at TT on the workload            95.2 mW         95.2 mW
   =====================================  ==============  ==============

.. table:: Size of the change

   ==========================  ==========  ==========
   Figure                      Target      eco1
   ==========================  ==========  ==========
   Gates added                 under 150   133
   Flops added                 a few       0
   Instances added or moved    300         133
   Macros moved                0           0
   Power grid                  unchanged   unchanged
   ==========================  ==========  ==========

The gates, flops, macros and grid come from ``make eco1-compare`` (``scripts/eco_compare.py``),
which failed as intended on a copy of the DEF with one macro moved, on one with a power strap
shifted, and with the gate limit set to 100.

3 Proofs and checks
===================

``make eco1-equivalence`` proved the changed netlist equal to the synthesized patched RTL register
by register (20,945 compare points, 9,675 paired registers, 4 s, 0.6 GB), and that netlist equal to
the patched RTL with the synthesis stages as hints (1,605 compare points, 20 s, 1.4 GB). A direct
proof of the changed netlist against the patched RTL ended with no answer after 6 minutes. Sign-off's
equiv and rtl checks passed in the whole run. The scan flush passed all 17 chains of the changed
netlist, the four-state reset check passed on the patched RTL, and the hand-off check passed on the
revision's views.

The patched bench passed all 11 runs (the new run ``priority`` among them), with the workload at 215,946 cycles, lines at 99.6% and
branches at 99.4%, and 29 of 30 mutants and 17 of 20 control mutants caught. The resynthesized
patched RTL has 48,855 cells against the base's 48,086, since synthesis maps the whole design again.
That netlist is only the reference of the proofs, and the layout carries the base's cells and the
133 of the change.

4 Unchecked
===========

As in run 9, the DRC deck ran on a sample of windows, and the SRAMs are black boxes in the decks
and typical-only views in timing, power and drop.
