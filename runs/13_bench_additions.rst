=================================================
Run 13: second mutant draw and bench additions
=================================================

1 Cause
=======

Sign-off's mutant check draws 30 mutants of all logic and 20 of control logic. With the default
draw the testbench of release 1.0 catches 29 and 17, above the bars of 85% and 70%. A second draw
(``signoff run signoff/elster_prach.toml --only mutants --seed 2``) on the release commit caught only
21 of 30, with nine survivors of all logic and two of control logic:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 250 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)

Each survivor was traced through the RTL. Two showed real gaps in the stimulus, and nine cannot be
told apart from the design at the ports.

2 Fix
=====

Three cases were added to existing runs of the testbench, so that the number of runs stays within
sign-off's limit of 12 for every revision. Each case compares every result beat with the reference
model, as the other runs do.

.. table:: Bench additions

   ================  ===========================================================================
   Run               Added case
   ================  ===========================================================================
   ``candidates``    An occasion closed by its 32nd stored candidate, whose drop run (an empty
                     beat, then a beat with last) ends only after the occasion's ``res_tlast``.
                     The late last must close nothing, and the next occasion's candidates must
                     be stored (interface, section 3).
   ``backpressure``  Three occasions in which a late candidate arrives while a held result beat
                     keeps the split-band round waiting, so that it starts on lane 1 and the fit
                     reads its tag from there. No earlier run started a candidate on lane 1.
   ``window``        WINDOW written one cycle later in each of 40 occasions, across the last
                     split-band dump. The beat must carry the old window, the new one, or the
                     old real part with the new imaginary part.
   ================  ===========================================================================

The first case catches the store-close mutant (``scheduler.sv``, ``!beat_discard`` stuck at 1), which
let a late last beat close the next occasion. The third catches the mutant that drops the
``STEP_CROSS_IR`` arm of the combine's operand choice, which only differs when WINDOW changes between
the two cross products of one dump. In that case 7 occasions took the old window and 33 the new one.
The mixed beat is accepted but did not occur. The second case caught no drawn mutant, but a copy of the RTL
with lane 1's tag bit 1 inverted failed it and passed every earlier run.

3 Survivors that no port test can catch
=======================================

The remaining survivors of the second draw change nothing that reaches a port in any reachable
state, for the reasons in the table.

.. table:: Survivors of the second draw

   ========  ==========================================  ===================================================
   Mutant    Change                                      Reason
   ========  ==========================================  ===================================================
   2         ``entry_valid[2]`` inverted in the          Lane 2 is the only valid entry only in a round of
             combine's ``half_valid``                    three jobs, and rounds hold 1, 5 or 6. Otherwise
                                                         the clock gate stays open, which costs power only.
   3         ``part_low[6]`` inverted in the chirp       The step depends on an 11-bit index only, and for
             step sum                                    all 2,048 values it is the same with the bit
                                                         inverted (the remainder stays clear of rounding).
   4         Lane 3 ``sum_tag[1]`` inverted              The fit reads a candidate's index, bin, root and
                                                         priority only from its first zoom job, which starts
                                                         on lane 0, 1 or 5 with six lanes, never on 2 to 4.
   8         One-hot lane select bit 0 stuck in the      Lane 0 also takes the last lookup's bin, which is
             scheduler's ``plan_bin`` write              the same candidate's bin whenever lane 0 starts one.
   10        Bank pair 6 read word bit inverted when     The lane only takes the word one cycle after a
             no read returns                             returning read, which loads it correctly.
   21        Lane 2 ``dump_tag`` bit 16 inverted         As for mutant 4: lane 2 never carries a first zoom
                                                         job, and bit 16 is the bin.
   27        ``truncated_valid`` inverted for the        Only lane 2's write enable changes, and split-band
             combine's ``lower_re`` write                jobs, the only users of ``lower_re``, run on lane 0.
   30        Fit ``rise[4]`` stuck at 0                  Only the sign bit of ``rise`` is read.
   98        Ring node capture condition stuck at 1      The captured request is used within three core
             (control)                                   cycles, and a new request needs over 100 core
                                                         cycles at the specified clocks.
   ========  ==========================================  ===================================================

The four survivors of the default draw are those listed in the README since run 8: lane 5's table
read register on its hold path, ``dump_stream`` loaded a cycle early in lanes 4 and 5, and the
split-due term of the round-start rule.

4 Results
=========

The figures are from ``signoff run --only design,bench,coverage,mutants`` on commit f6ce727 for each
revision, and ``--only mutants --seed 2`` for the second draw.

.. table:: Mutants caught before and after

   ============================  ====================  ====================
   Draw                          Release 1.0           Commit f6ce727
   ============================  ====================  ====================
   Default, all logic            29 of 30              29 of 30
   Default, control logic        17 of 20              17 of 20 (note)
   Second draw, all logic        21 of 30 (FAIL)       22 of 30 (FAIL)
   Second draw, control logic    18 of 20              19 of 20
   Lines, branches (base)        99.6%, 99.4%          99.6%, 99.4%
   ============================  ====================  ====================

The note marks the base's control draw, which caught 16 of 20 in the whole run of section 5. The
bench, coverage and mutant checks pass for base, eco1 and eco2 with the default draw. The second
draw still fails the bar of 85% for all logic, since eight of its survivors cannot be caught at the
ports (section 3). The workload's occasion takes 215,946 cycles as before, and the longest run
(``candidates``) ends in under 3 s of simulation.

5 Sign-off of commit f6ce727
===========================

A fresh clone of commit f6ce727 with an empty build folder then ran
``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4 SIGNOFF_JOBS=4`` in 57 minutes. It rebuilt the
three revisions, ran the project's checks of each and the whole sign-off of each with the release
bars:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS elster_prach-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS elster_prach-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS elster_prach-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The synthesized netlist and every revision's DEF and GDS have the same SHA-256 as in run 12, and
every recorded figure is unchanged. Lines and branches were 99.6% and 99.4% (base) and 99.6% and
99.5% (eco1, eco2), and 29 of 30 mutants were caught in each revision.

The control draw of the base differed from that of the partial run above, since sign-off redraws the
mutants that it sets aside. It caught 16 of 20 (bar 70%). The extra survivor holds the fit's
``state == CORDIC_IDLE`` term at 1 where a split-band result loads ``beat_root``, so that a split-band
result arriving while the fit is busy would overwrite the root of the beat in flight. The scheduler
holds the split-band round while a result beat waits, which suggests that this cannot happen, but
the case was not traced in full.

6 Unchecked
===========

The reasons in section 3 rest on reading the RTL, a count of start lanes over 440 random arrival
patterns, and an exhaustive check of the chirp step's 2,048 indices. None is a formal proof. Gate-level
simulation of the new cases runs only in sign-off's gatesim check.
