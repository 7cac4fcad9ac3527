=====================================================
Run 20: testbench findings and mutant survivors
=====================================================

1 Run
=====

Release 1.2 changes the top-level testbench for three findings on release 1.1 (design review,
section 7, H1, H2 and H4) and settles each surviving mutant of three draws by a test, a proof or a
listed reason. The RTL, the constraints and the layout scripts of the base are unchanged. The
figures below come from ``make bench``, ``make bench-4state``, ``make mutant-proofs`` and sign-off's
function checks (``signoff run signoff/elster_prach.toml --only design,bench,coverage,mutants``,
with ``--seed 2`` and ``--seed 3`` for the other draws), on the commits named with each table.

2 Window run in the four-state simulator
========================================

The ``window`` run passed in Verilator and failed in the four-state simulator:

.. code-block:: text

   BENCH ERROR 60479000: the second window leaves the slope unchanged
   window steps: 40 old, 0 new, 0 new imaginary part
   BENCH ERROR 529389000: the writes of WINDOW did not cross the last dump

The block returned the model's beat for all 43 result beats, so no unknown value reached the slope
and the RTL was right. The run's own precondition failed. The case was built by
``make_occasion(random_root(), random_root(), 2, 1, -1)``, whose argument order SystemVerilog leaves
open: Verilator 5.046 evaluates call arguments from the right and drew roots 73 and 116, the four-state simulator from
the left and drew 116 and 73. The smallest input that shows it is one occasion with roots 116 and
73, two paths, one candidate (bin 119, root 0) and window 19, whose last dump gives slope 128 at
both windows 19 and 21. A Verilator build with the draws forced into the four-state simulator's order failed with the
same two errors at the same times.

Every draw of the testbench now stands in a statement of its own, in the order that Verilator took
them, so every Verilator log is unchanged by that part. Verilator also passed 0 for a call given as
a constructor argument (``new(random_next(), 20)``), so every occasion's preamble generator started
from the same state there and from its own state in the four-state simulator. The seed is now drawn into a variable
first, which changes the samples of every run in Verilator (run 18 gives the power on the new
workload). The second change's bench patch had one more shared draw, which now stands in two
statements as well. ``make bench-4state`` runs every run in the four-state simulator from unknown register contents.

.. table:: Window run before and after

   =============  ==============================  ===========================================
   Testbench      Verilator                       Four-state simulator (``make bench-4state``)
   =============  ==============================  ===========================================
   Release 1.1    pass (7 old, 33 new)            window fails, 2 errors
   Release 1.2    pass                            10 of 10 pass; 11 and 12 on eco1 and eco2
   =============  ==============================  ===========================================

3 Round start while a result waits
==================================

With ``&& !result_full`` removed from the round start (``scheduler.sv``, on a scratch copy), every
run still passed. The old case held each beat 5,000 cycles, and with six lanes beats come about
6,672 cycles apart, so at most one beat ever waited. A round started while the result register and
the CORDIC registers are both full loses a split-band result (specification, section 4.7).

The ``backpressure`` run now ends with one occasion of five candidates taken twice, first at once
and then with the first beat held for 2 x ceil(18 / LANES) + 2 rounds (17,792 cycles with six
lanes). Every beat is compared with the model, must stay stable while it waits, and from the third
on must leave at least the hold less one round and one peak wait (15,268 cycles) later than in the
first pass. Each pass has a time limit of its own. The run grew from 215,850 to 307,870 cycles.

.. table:: Backpressure run with and without the term

   ==============================================  ==================================================
   RTL                                             Backpressure run
   ==============================================  ==================================================
   As released                                     pass: first beat held 17,794 cycles, later beats
                                                   delayed 15,606 cycles or more
   Term removed                                    fails on the fit's assertion ``split_idle``
   Term removed, assertions left out (as           fails at the ports: beat 26 carries index 3 for
   sign-off simulates mutants)                     2, one beat never comes, the occasion stays open
   Term removed, testbench of release 1.1          10 of 10 runs pass
   ==============================================  ==================================================

4 Mutant survivors
==================

Each survivor is written as a patch of the RTL in ``tests/mutants`` and proved against the design by
``make mutant-proofs`` (``tools/README.rst``, section 7): for the whole block from both resets, with
an unbounded proof, or for one module with free inputs. The proof reports ``differs`` in 18.5 s on a
ring mutant that the bench catches. A proof with no answer within its budget leaves the mutant
uncaught. The third draw showed one gap in the stimulus: its control mutant 90 starts the zero fill
at address 8, and no run had an occasion short enough to read the stale words below it. The
``core_reset`` run now ends with an occasion of one sample beat after a full one:

.. code-block:: text

   got      advance 144 ... peak 8 ... power 0008 last 1
   expected advance 112 ... peak -8 ... power 0000 last 1

All 17 zoom powers of that occasion are equal, so the case also catches mutant 31 of the third
draw, which adds 8 to lane 4's sum.

.. table:: Survivors and how each is settled

   =======  ====  ================================================  ================================================
   Draw     No.   Change                                            Settled
   =======  ====  ================================================  ================================================
   default  24    lane 5 ``tbl_rdata[6]`` stuck at 1 on its hold    uncaught: no answer in 1,149 s. The ring reads
                  path                                              the word one edge after it loads
   default  90    lane 5 ``dump_stream`` loaded a cycle early       uncaught: no answer in 1,150 s. The stream does
                                                                    not change within a sum
   default  107   the same in lane 4                                uncaught: no answer in 1,150 s, as for 90
   default  105   split-due term of the round start stuck           uncaught: no answer in 1,416 s. With six lanes
                                                                    and 17 zoom jobs no partial round meets a due
                                                                    split
   default  G4    fit's idle term held where a split-band result    uncaught: no answer in 1,145 s. Cannot occur
                  loads ``beat_root``                               (specification, section 4.7)
   second   2     ``entry_valid[2]`` inverted in ``half_valid``     uncaught: no answer in 1,384 s. Rounds hold 1, 5
                                                                    or 6 jobs
   second   3     ``part_low[6]`` inverted in the step sum          proved for ``scheduler_step`` alone, 0.4 s
   second   4     lane 3 ``sum_tag[1]`` inverted                    uncaught: no answer in 1,221 s. Lane 3 never
                                                                    carries a candidate's first zoom job
   second   8     lane 0 select of the ``plan_bin`` write stuck     uncaught: no answer in 1,246 s. Lane 0 takes the
                                                                    same candidate's bin
   second   10    pair 6 ``bank_rdata[29]`` inverted while no read  uncaught: no answer in 1,248 s. The lane takes
                  returns                                           the word only after a returning read
   second   21    lane 2 ``dump_tag[16]`` inverted                  uncaught: no answer in 1,324 s, as for 4
   second   27    lane 2 ``lower_re`` write enable                  uncaught: no answer in 1,371 s. Split-band jobs
                                                                    run on lane 0
   second   30    fit ``rise[4]`` stuck at 0                        proved for the block from reset, 3.5 s
   second   98    ring capture every cycle (control)                uncaught: differs only at a twiddle SRAM's write
                                                                    data while writes are off, and no port differs
                                                                    at the specified clock ratio
   third    9     lane 4 ``tbl_re`` inverted                        uncaught: differs in 102 s, only at lane 4's
                                                                    table chip enable, which rises while the table
                                                                    is idle
   third    21    lane 1 ``dump_lo`` stuck at 0                     uncaught: no answer in 1,364 s. Split-band jobs
                                                                    run on lane 0
   third    31    lane 4 combine ``base`` bit 3 inverted            caught by the ``core_reset`` run
   third    90    ``fill_k[3]`` stuck at 1 (control)                caught by the ``core_reset`` run
   =======  ====  ================================================  ================================================

The reasons given for the uncaught survivors rest on reading the RTL and on 24 to 60 random reruns
of the existing runs on each mutated netlist, none of which failed. They are not proofs. The proofs
tie both clocks to one rate, so a difference that they find may need a ring clock far faster than
the specified one. Mutant 8 of the second draw was written as lane 0's bin written on every lookup,
which is one reading of sign-off's description.

5 Results
=========

The mutant counts below are sign-off's on the base, before release 1.2's testbench changes and
after all of them: the default draw and coverage from the release run 21, the second and third
draws from ``--only mutants --seed 2`` and ``--seed 3`` on commit 4f4fcb4.

.. table:: Mutants caught

   ==========================  ==================  ==================
   Draw                        Release 1.1         Release 1.2
   ==========================  ==================  ==================
   Default, all logic          29 of 30            29 of 30
   Default, control logic      17 of 20            17 of 20
   Second, all logic           22 of 30 (FAIL)     22 of 30 (FAIL)
   Second, control logic       19 of 20            19 of 20
   Third, all logic            27 of 30            28 of 30
   Third, control logic        19 of 20            20 of 20
   Lines, branches (base)      99.6%, 99.4%        99.6%, 99.6%
   ==========================  ==================  ==================

The workload's occasion still takes 215,946 cycles. The ten runs of the base take 11.6 s of RTL
simulation, within sign-off's 40 s.
