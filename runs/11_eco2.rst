==================================================
Run 11: second late change, rounding and saturation
==================================================

1 Change
========

The second late change (Elster-PRACH specification, section 9.2) rounds each dump to the nearest
window step, ties upward, and saturates it to 12 bits at the combine's truncation register. It ran
on eco1's final database of run 10 (``make eco2``). The cone takes the window's existing 12-bit slice
at the truncation register's inputs, the range test ``outside``, found by function in the start
netlist (``scripts/eco_patch.py``), and the dump and window registers, and it holds no multiplier and
no flop. A first mapping for area put slow cells after the range test and missed setup by 113 ps
after routing. The delay target of ``eco/eco2/cone.sdc`` gives the range test the last choice alone,
and repair held to the change then met timing.

2 Results
=========

.. code-block:: text

   eco: 79 cells of the eco2 cone added
   eco: repair added 0 cells
   eco: 129 nets rerouted by the change
   figures: cells_added=79 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=140
   SIGNOFF PASS elster_prach-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Figures before and after

   ==========================  ==============  ==============
   Figure                      eco1 (run 10)   eco2
   ==========================  ==============  ==============
   Worst setup, SS             +40.0 ps        +40.0 ps
   Worst hold, FF              +5.2 ps         +5.2 ps
   Gates added                 133             79
   Flops added                 0               0
   Instances added or moved    133             79
   Nets rerouted               239             140
   Power at TT on the workload 95.2 mW         95.2 mW
   Static IR drop              2.67%           2.67%
   ==========================  ==============  ==============

The worst paths of the block lie elsewhere, so its worst slacks did not move. The flow's extraction
gave +22.5 ps of setup on the change's own paths at global route and +31.9 ps for the block after
routing.

3 Proofs and checks
===================

``make eco2-equivalence`` proved the changed netlist equal to the synthesized patched RTL register
by register, and that netlist equal to the patched RTL. The cone holds no multiplier, and neither
proof stalled. Sign-off's equiv and rtl checks, the scan flush of all 17 chains, the four-state
reset check, the size, macro and grid check and the hand-off check passed. The patched bench passed
all 12 runs (the new run ``rounding`` among them), with the workload at 215,946 cycles, lines at
99.6%, branches at 99.5%, and 29 of 30 mutants and 17 of 20 control mutants caught.

4 Unchecked
===========

As in run 10, the DRC deck ran on a sample of windows, and the SRAMs are black boxes in the decks
and typical-only views in timing, power and drop. The setup slack of the change's own paths at
sign-off's extraction was not read out separately.
