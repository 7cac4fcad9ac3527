==========================================================================
Run 39: first late change mended, both late changes made again on base 1.6
==========================================================================

1 Run
=====

The first late change chose the next candidate to start in a round that held none of its jobs.
Where the current candidate took its m = 8 job in the round's last lane, the round planner still
handed it the cursor, and the round's commit marked the next candidate started. A flagged candidate
stored while that round ran was then issued behind it. The priority run's new case, "flagged before
a lane 0 start", showed it on the old RTL (seed 10):

.. code-block:: text

   BENCH ERROR 392737000: result beat 56
   BENCH ERROR 396819000: result beat 57
   after flagged before a lane 0 start: 2 errors
   BENCH FAIL: 2 errors

The mend leaves the cursor empty after the round's last lane, so that the round that takes the
candidate's first zoom job chooses it (specification, sections 3 and 9.1). The same case then
passes, as do every bench run of both changes and every unit bench on eco1's RTL. The base issues
in arrival order, where the early choice does not show, and is unchanged: base 1.6, built again for this run, has
run 36's wire length (674,246 um), and its sign-off record stands.

Both changes were made again on base 1.6's routed database, eco1 on the base and eco2 on eco1, by
the late-change stage at commit 03ae241, and signed off with ``make -j3 signoff-eco1 signoff-eco2
SIGNOFF_FLAGS=--record``.

2 The cursor's cone
===================

The mend is a second cone of the first change, in front of the data pins of ``plan_next_used``
and ``plan_cur_valid``. It reads those registers, ``plan_lane`` and the two registers' existing next
states, and takes the valid register's next state inverted, from the input of the inverter that
drives its pin, so that it passes one gate. It is mapped alone: mapped inside the priority cone it
moved that cone's mapping to 141 cells, and the change missed by 38.3 ps on the flow's extraction
(entry_valid[0] into plan_cand[16], the priority cone's own path, 70.6 ps later than before). Alone
the priority cone maps as before, and the cursor's cone takes 6 cells.

.. code-block:: text

   eco1: 136 cone cells, 108 existing nets touched, 12 pins rewired
   eco1  pass 0, change setup +32.3 ps at SS, hold +40.8 ps at FF, met, 249 nets routed
   eco2  pass 0, change setup +39.2 ps at SS, hold +50.4 ps at FF, met, 159 nets routed

The first sign-off of these layouts failed on equivalence alone: with the hand-over written as an
if/else, synthesis of the patched RTL kept its medium-effort build (52,774 cells), every multiplier
and product was drawn anew, and the next states of 568 product registers stayed undecided against
the layouts on both changes, on a loaded and on an idle host (786 s). Release 1.6's eco1 passed the
same check on the same sign-off version in 181 s. The hand-over is now written as two assignments
with the same next-state functions, synthesis keeps the high-effort build as for the base, and the
check passes on both layouts (156 and 140 s). The layouts did not change.

3 Results
=========

.. code-block:: text

   eco1  gates taken  136 (limit 149), flops 0, instances 136 (limit 300), cells added 0, moved 0
   eco1  to registers 40.0 um at most, 2.0 um on average, from 101 registers
   eco1  PASS  frozen       14 of 14 items passed, 177 s
   eco1  PASS  equiv        6 of 6 items passed, 572 s
   eco1  PASS  rtl          7 of 7 items passed, 739 s
   eco1  PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco2  PASS  frozen       12 of 12 items passed, 186 s
   eco2  PASS  equiv        6 of 6 items passed, 658 s
   eco2  PASS  rtl          7 of 7 items passed, 952 s
   eco2  PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks of each change passed before its sign-off: the layout's netlist against
the synthesized patched RTL and that netlist against the RTL (both EQUIVALENT), the scan flush of
all 17 chains, the four-state reset check of the patched RTL, the size comparison and the hand-off
constraint check. The 136 spares of eco1 lie at most 40.0 um from the change's registers as the
comparison counts them (the candidate store and next-index register). The farthest are the
cursor's cells, which the stage takes near the layout cursor's registers.

.. table:: Late changes of release 1.7 beside release 1.6 (run 37)

   ===============================  ==================  ==================
   Figure                           eco1 (1.6)          eco2 (1.6)
   ===============================  ==================  ==================
   Spares taken                     136 (130)           107 (107)
   Nets routed again                249 (233)           159 (159)
   Change setup, flow               +32.3 ps (+35.3)    +39.2 ps (+38.9)
   Change hold, flow                +40.8 ps (+58.9)    +50.4 ps (+49.3)
   Setup, sign-off                  +31.6 ps (+31.6)    +31.9 ps (+32.1)
   Hold at FF and SS, sign-off      +2.1, +17.9 ps      +2.1, +17.4 ps
                                    (+2.1, +17.9)       (+2.1, +17.5)
   Power on the workload            67.04 mW (67.04)    67.05 mW (67.05)
   Wire length                      675,811 um          676,796 um
                                    (675,616)           (676,606)
   Synthesized cells, patched RTL   50,261 (49,973)     50,242 (50,145)
   Mutants, all and control         29/30, 17/20        29/30, 17/20
                                    (29/30, 16/20)      (29/30, 17/20)
   Cells added, moved, resized      0, 0, 0             0, 0, 0
   ===============================  ==================  ==================

Both changes keep the 20 ps that the plan asks of them on the flow's extraction, eco1 by 12.3 ps
and eco2 by 19.2 ps. Eco1's worst changed path is the priority cone's own (entry_valid[0] into
plan_cand[16]); the cursor's cone ends at +33.8 ps into ``plan_cur_valid``.

4 Not checked
=============

The held-open drop and the spare list were not made again, since the base is unchanged. The
farthest spare from the registers of each change was not measured. The late changes of release 1.6
build from its commit (34d02e8); every script and patch that they used is still used by the new
ones.
