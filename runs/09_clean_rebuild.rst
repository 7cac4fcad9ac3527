=============================================
Run 9: clean rebuild of the base to sign-off
=============================================

1 Run
=====

A fresh clone of commit 4b8e91b, with an empty build folder, ran ``make signoff`` (at that commit the
base revision alone). It synthesized the RTL, ran every layout stage from the floorplan to fill, wrote
the GDS, the views and the picture, ran the project's own checks and then the whole sign-off at four
jobs. The locked limits at that commit hold the outline goal (``die_area_um2`` at most 60,845). The
clone had no copy of the locked limits beside it, so sign-off's lock check had nothing to compare
and said so (N/A). The lock check passes in the working checkout.

The run took 40 minutes: synthesis 2, layout 2, checks and views 2, and sign-off 34. No recorded
figure moved from run 8, and the record check compared all 16 of them with ``runs/signoff.csv``. Only
the mutant draw differed, which does not follow the layout: one more control mutant was caught.

2 Results
=========

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   scan flush: 17 passed, 0 failed
   slvt share: PASS, 8.7% of 53576 cells, limit 35%
   PASS  utilization    45.8% of 44913 um2
   BENCH PASS   (four-state reset check)

The table gives the sign-off figures beside those of run 8.

.. table:: Sign-off figures

   ==========================  ==================  ==================
   Figure                      Run 8               Run 9
   ==========================  ==================  ==================
   Setup slack (SS)            +40.0 ps            +40.0 ps
   Hold slack (FF)             +5.2 ps             +5.2 ps
   Clock skew                  39.3 ps             39.3 ps
   Clock latency (SS)          247 ps              247 ps
   Power (TT, workload)        95.2 mW             95.2 mW
   Static IR drop              2.67%               2.67%
   Die area                    60,844.7 um2        60,844.7 um2
   Occasion (workload)         215,946 cycles      215,946 cycles
   Lines, branches             99.6%, 99.4%        99.6%, 99.4%
   Mutants, control mutants    29 of 30, 16 of 20  29 of 30, 17 of 20
   DRC, router violations      0, 0                0, 0
   ==========================  ==================  ==================

The layout is the same cell for cell: every stage runs at a fixed thread count and reads only
committed files, and the stamps follow the content of the stage's scripts and inputs.

3 Hold by class
===============

The thinnest hold margins at FF lie inside the block, not at the ports. The hand-off check
(``make handoff-check``) reports them by class on this layout, from the flow's extraction.

.. table:: Worst hold at FF by class

   ====================  ========  ==============================================================
   Class                 Slack     Path
   ====================  ========  ==============================================================
   Internal              5.3 ps    ``g_lane[3].select[8]`` to a scan input in the ingest's counts
   SRAM inputs           7.2 ps    write data of bank 1 in pair 5 (sign-off: 5.2 ps)
   From input ports      17.1 ps   ``ring_in_data[27]`` to the ring node's access register
   To output ports       29.9 ps   to ``scan_out[11]``; ``ring_out_data`` 41.3 ps
   ====================  ========  ==============================================================

Since the worst class is not at the ports, the flow's hold repair was left as it is. The integration
notes, section 5, give the margin of every port group.

4 Unchecked
===========

As in run 8, the DRC deck ran on a sample of windows, the SRAMs are black boxes in the decks and
typical-only views in timing, and their power and the drop are estimates.
