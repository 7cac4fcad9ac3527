===================================================
Run 18: power breakdown of base 1.1 on the workload
===================================================

1 Run
=====

Base 1.1 dissipates 95.62 mW at TT on the workload run of the top-level testbench
(``+test=workload``), as sign-off's power check gives it. This run splits that figure by unit, SRAM
and buffer class, and measures how often each SRAM is enabled and how long each phase of the
workload lasts. Nothing in the design or the layout was changed. The testbench is that of commit
f98db25, whose workload samples differ from those of release 1.1 (section 2).

The layout is the routed base of release 1.1. At commit f98db25 the RTL, constraints, the base's
layout scripts and the sign-off configuration are those of the tag ``v1.1`` (commit 8b74b29). The
commits between them change the testbench, the late-change stage, the project's checks and the
documents. The layout was not rebuilt. The DEF that sign-off read (SHA-256 790b623d15ed) is the one
that the whole sign-off of run 17 read. The breakdown read its netlist from a build folder with the
same DEF and the same final netlist (SHA-256 2954cf3e27e5). At commit f98db25 sign-off was run with

.. code-block:: text

   signoff run signoff/elster_prach.toml --only design,bench,coverage,mutants,power --record -j 4 --out build/so_rec_base

Its power check simulated the workload on the final netlist, annotated its activity and ran the
power analysis with the extracted parasitics at TT. Every check that ran passed, the record check
wrote its figures without a comparison, and the power check took 693 s of the run's 12 minutes. The power check's items in the run's ``report.json``
read as follows.

.. code-block:: text

   power     pass  693.3 s
   annotated pass  100 % (at least 95), of 254713 pins
   total     pass  95.62 mW on the run test=workload, mode func, corner TT
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   verdict   PARTIAL

The tables below come from ``make power-breakdown``, with ``POWER_SIGNOFF`` naming the output
folder of that run. It runs the workload again in Verilator with two monitors bound in (``make
workload-activity``), then ``scripts/power_breakdown.py`` reads the run's ``report.json`` and
``power/instances.tsv``, the final netlist ``build/pnr/14_final.v`` and both simulations, and
writes ``build/power_breakdown/breakdown.rst``.

2 Sign-off figures
==================

The power check gives the figures below. Its extracted parasitics at TT are those of the earlier
power check on the same layout, apart from the date line.

.. table:: Sign-off power figures of base 1.1 at TT

   ========================  ============  ===========================================
   Figure                    Value         Contents
   ========================  ============  ===========================================
   power_mw                  95.620 mW     Total, SRAMs included
   internal_power_mw         74.252 mW     Cell and SRAM internal power
   switching_power_mw        13.453 mW     Net switching power
   leakage_power_mw          2.955 mW      Leakage
   clock_power_mw            4.656 mW      Clock tree buffers and clock gates
   sequential_power_mw       11.378 mW     Registers
   combinational_power_mw    12.325 mW     Other standard cells
   macro_power_mw            67.261 mW     SRAMs, with the configuration's 0.31 mW a bank
   pad_power_mw              0 mW          No pads
   workload_ns               236,708.8 ns  Whole workload run, reset included
   workload_energy_nj        22,634.0 nJ   Energy over that run
   bench_occasion_cycles     215,946       Occasion of 32 candidates (section 5)
   ========================  ============  ===========================================

The figure is an average over the whole run, from the first clock edge to the bench's end, and not
over the occasion alone (section 5).

The testbench's random draws changed after release 1.1. Each draw now stands in a statement of its
own, and each occasion's preamble generator takes a seed that is drawn before the constructor call.
Verilator, which sign-off uses, had passed 0 for a seed given as a function call, so there every
preamble started from the same state. Each occasion's generator now gets its own seed in Verilator
too, which changed the sample values of the workload. The occasion still takes 215,946 cycles, and
every phase boundary and SRAM enable count is unchanged. The table below sets the figures of the
same layout with release 1.1's testbench (power check alone at commit 7ea1bb9) beside those of this
run. Only the switching and internal power of the data paths moved, most of it in the repair
buffers of the bank-to-lane read network.

.. table:: Figures of base 1.1 with the testbench of release 1.1 and of commit f98db25

   =================================  ===========  ===========
   Figure                             Release 1.1  f98db25
   =================================  ===========  ===========
   power_mw (mW)                           95.658       95.620
   internal_power_mw (mW)                  74.261       74.252
   switching_power_mw (mW)                 13.482       13.453
   leakage_power_mw (mW)                    2.955        2.955
   clock_power_mw (mW)                      4.656        4.656
   sequential_power_mw (mW)                11.385       11.378
   combinational_power_mw (mW)             12.353       12.325
   macro_power_mw (mW)                     67.264       67.261
   workload_energy_nj (nJ)               22,643.1     22,634.0
   Repair buffers (mW)                      6.000        5.971
   Read network repair buffers (mW)         4.142        4.114
   SRAM pin switching (mW)                  0.287        0.285
   Occasion (cycles)                      215,946      215,946
   =================================  ===========  ===========

3 Power by unit
===============

Sign-off's ``power/instances.tsv`` gives each instance's power. A cell whose name carries a unit's
hierarchy (``u_ingest.``, ``g_pair[N].``, ``u_scheduler.``, ``g_lane[N].``, ``u_combine.``,
``u_fit.``, ``u_ring_node.``, the reset synchronizers) counts for that unit. These are the
registers, clock gates and SRAMs that synthesis named, and the tie cells named after the SRAM whose
pins they hold low. The cells that layout adds are
named by the flow: ``clkbuf_*`` by the tree builder and ``clkbuf_sram_N`` by ``flow/cts.tcl``,
``hold*`` by hold repair, ``rebuffer*`` and ``load_slew*`` by the design and timing repairs,
``input*`` and ``output*`` by the port buffering of ``flow/cts.tcl``, and ``spare_*`` by
``flow/spares.tcl`` (``_gNN`` gates, ``_fN`` flops, ``_tie`` tie cells). They stand in rows of
their own.

Synthesis leaves 38,084 gates unnamed (``_NNNNNN_``, 6.173 mW). Each of them is shared among the
units whose named cells its output reaches first in the final netlist, through other unnamed gates
and added buffers, in proportion to the input pins that it reaches in each unit. A gate that drives
only output ports goes to that row. A bank pair includes its two SRAMs, and a lane includes its
twiddle table. The SRAM column holds the configuration's addition of 0.31 mW to each bank
(``power.macro_mw`` in ``signoff/elster_prach.limits.toml``), which ``instances.tsv`` does not
contain.

.. table:: Power of base 1.1 by unit on the workload

   ====================  =======  =======  ==========  ============  =========  ==========  =====
   Unit                    Named  Unnamed  Named (mW)  Unnamed (mW)  SRAM (mW)  Total (mW)  Share
   ====================  =======  =======  ==========  ============  =========  ==========  =====
   ingest                    946    6,899       0.060         0.033          0       0.093   0.1%
   pair 0                    189      237       0.269         0.038      6.270       6.577   6.9%
   pair 1                    189      227       0.302         0.047      6.268       6.617   6.9%
   pair 2                    189      264       0.332         0.042      6.267       6.641   6.9%
   pair 3                    189      238       0.322         0.036      6.280       6.639   6.9%
   pair 4                    189      276       0.331         0.044      6.280       6.656   7.0%
   pair 5                    189      272       0.308         0.040      6.297       6.645   6.9%
   pair 6                    189      251       0.292         0.040      6.287       6.619   6.9%
   pair 7                    189      257       0.312         0.042      6.272       6.626   6.9%
   scheduler               1,451    3,363       1.740         0.008          0       1.748   1.8%
   lane 0                    634    3,072       1.108         0.965      2.836       4.910   5.1%
   lane 1                    634    3,051       1.080         0.959      2.842       4.881   5.1%
   lane 2                    634    3,075       1.094         0.980      2.838       4.912   5.1%
   lane 3                    634    3,079       1.084         0.939      2.841       4.864   5.1%
   lane 4                    634    3,050       1.067         0.942      2.845       4.854   5.1%
   lane 5                    634    3,111       1.077         0.960      2.837       4.874   5.1%
   combine                 1,438    4,040       0.245         0.049          0       0.294   0.3%
   fit                       471    2,382       0.007         0.005          0       0.012   0.0%
   ring node                 300      834       0.211         0.003          0       0.214   0.2%
   reset synchronizers        12       12       0.007         0.000          0       0.007   0.0%
   clock tree buffers        381        0       4.583             0          0       4.583   4.8%
   hold buffers            4,728        0       0.174             0          0       0.174   0.2%
   repair buffers          6,236        0       5.971             0          0       5.971   6.2%
   port buffers              227        0       0.005             0          0       0.005   0.0%
   output ports                0       90           0         0.001          0       0.001   0.0%
   spare gates             1,411        0       0.002             0          0       0.002   0.0%
   spare flops               160        1       0.202         0.000          0       0.202   0.2%
   spare ties                 82        0       0.000             0          0       0.000   0.0%
   decap, fill and taps  434,237        0           0             0          0           0   0.0%
   remainder                                                                         9e-13
   Total                 457,396   38,084      22.185         6.173     67.261      95.620   100%
   ====================  =======  =======  ==========  ============  =========  ==========  =====

The rows sum to ``power_mw`` with a remainder of 8.7e-13 mW, which is rounding alone. The unnamed
counts are sums of shares, rounded. Decap, fill and tap cells have no Liberty power, so their row is
zero, and the decap's 0.66 uW of leakage from the SPICE table (run 14) is not in sign-off's figure. The 160 spare flops take 0.202 mW, because they sit on
the ungated core clock. The ``clock_power_mw`` figure (4.656 mW) is the 381 clock tree buffers
(4.583 mW) and the nine clock gates (0.073 mW), which count here with their units.

The added buffers serve the units as follows, by the same rule as the unnamed gates. Of the 5.971
mW of repair buffers, 5.603 mW feed the six lanes.

.. table:: Hold and repair buffers by the unit they feed (mW)

   ==============  =====  =====  =========  =======  ======  ===========  =====  =====  =====
   Buffers         Lanes  Pairs  Scheduler  Combine  Ingest  Spare flops  Ports  Other  Total
   ==============  =====  =====  =========  =======  ======  ===========  =====  =====  =====
   repair buffers  5.603  0.326      0.010    0.016   0.009        0.004  0.001  0.002  5.971
   hold buffers    0.093  0.068      0.003    0.004   0.003        0.003      0      0  0.174
   ==============  =====  =====  =========  =======  ======  ===========  =====  =====  =====

Traced back through other buffers to the cell that drives them, 1,992 repair buffers (4.114 mW)
carry the bank pairs' read registers ``bank_rdata`` to the lanes, which is the bank-to-lane read
network. Another 2,297 (1.353 mW) follow unnamed logic, and the lanes' ``fold_re``, ``fold_im``,
``input_pi`` and ``input_pq`` registers drive 244 (0.423 mW).

4 SRAMs
=======

Every SRAM's internal power is the energy on its clock pin in the SRAM views, 1.345 pJ on each edge
(2.690 mW at 1 GHz), whatever ``ce_in`` and ``we_in`` do. The enable and data pins add only their
switching power, 0.285 mW for all 22. The SRAMs therefore draw the same power in the 8.8% to
10.6% of the run in which they are disabled as in the rounds. Together they give 67.261 mW, 70.3%
of the total, which is sign-off's ``macro_power_mw`` exactly.

Each SRAM's enables were counted by ``tb/sram_activity.sv``, a monitor bound into ``sram_bank`` and
``sram_twiddle`` from a file that the bench's file list in ``design.json`` does not name. On each
rising edge of ``clk`` it samples ``ce`` and ``we`` at the wrapper, as the macro samples them. A
cycle with ``ce`` and ``we`` high is a write, and one with ``ce`` high alone is a read. The shares are
taken over all 236,709 rising edges of the run. As a check, the script compares each share with the
static probability of ``ce_in`` and ``we_in`` in the activity that sign-off annotated from its own
simulation of the final netlist, and fails on a difference of more than one cycle. All 22 agree.

.. table:: SRAM power and enables on the workload

   =====================================  =============  ============  ==========  =======  ======  ======  =====  ======  ===========
   Instance                               Internal (mW)  Leakage (mW)  Total (mW)    Reads  Writes    Read  Write  Either  Sign-off ce
   =====================================  =============  ============  ==========  =======  ======  ======  =====  ======  ===========
   ``g_pair[0].u_pair.g_bank[0].u_bank``          2.690         0.129       3.135  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[0].u_pair.g_bank[1].u_bank``          2.690         0.129       3.135  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[1].u_pair.g_bank[0].u_bank``          2.690         0.129       3.134  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[1].u_pair.g_bank[1].u_bank``          2.690         0.129       3.135  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[2].u_pair.g_bank[0].u_bank``          2.690         0.129       3.133  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[2].u_pair.g_bank[1].u_bank``          2.690         0.129       3.134  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[3].u_pair.g_bank[0].u_bank``          2.690         0.129       3.140  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[3].u_pair.g_bank[1].u_bank``          2.690         0.129       3.140  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[4].u_pair.g_bank[0].u_bank``          2.690         0.129       3.141  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[4].u_pair.g_bank[1].u_bank``          2.690         0.129       3.139  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[5].u_pair.g_bank[0].u_bank``          2.690         0.129       3.153  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[5].u_pair.g_bank[1].u_bank``          2.690         0.129       3.144  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[6].u_pair.g_bank[0].u_bank``          2.690         0.129       3.137  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[6].u_pair.g_bank[1].u_bank``          2.690         0.129       3.151  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[7].u_pair.g_bank[0].u_bank``          2.690         0.129       3.135  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_pair[7].u_pair.g_bank[1].u_bank``          2.690         0.129       3.137  215,728     139  91.14%  0.06%  91.20%       91.20%
   ``g_lane[0].u_lane.u_table``                   2.690         0.129       2.836  215,728     256  91.14%  0.11%  91.24%       91.24%
   ``g_lane[1].u_lane.u_table``                   2.690         0.129       2.842  213,504     256  90.20%  0.11%  90.30%       90.31%
   ``g_lane[2].u_lane.u_table``                   2.690         0.129       2.838  213,504     256  90.20%  0.11%  90.30%       90.31%
   ``g_lane[3].u_lane.u_table``                   2.690         0.129       2.841  213,504     256  90.20%  0.11%  90.30%       90.31%
   ``g_lane[4].u_lane.u_table``                   2.690         0.129       2.845  213,504     256  90.20%  0.11%  90.30%       90.31%
   ``g_lane[5].u_lane.u_table``                   2.690         0.129       2.837  211,280     256  89.26%  0.11%  89.37%       89.37%
   Total                                         59.181         2.836      67.261
   =====================================  =============  ============  ==========  =======  ======  ======  =====  ======  ===========

Each instance is the wrapper's ``u_sram``. A bank's total holds the 0.31 mW that the configuration
adds. The last column is the ``ce_in`` share in sign-off's netlist run (90.31% is 90.305% rounded
the other way). The SRAMs' leakage, 2.836 mW, is 96% of all leakage in the block.

A bank is read on every cycle of every round, 97 rounds of 2,224 cycles, and written 139 times
during ingest. A table is written 256 times by the ring and read in each round in which its lane
has a job, which is 97 rounds for lane 0, 96 for lanes 1 to 4 and 95 for lane 5. No table is read over the ring
in this run.

5 Workload
==========

``tb/workload_phases.sv`` is bound into ``elster_prach`` from a file of its own and watches the
ports and a few of the top level's signals. It numbers the rising edges of ``clk`` from 1 at the
first one, as the testbench does, and gives an event to the edge that samples it.

Sign-off's figure ``bench_occasion_cycles`` (215,946) is the line ``FIGURE occasion_cycles`` of the
workload run. It counts from the edge that accepts the first candidate beat (edge 20,616) to the
edge that accepts the last result beat (edge 236,562), as the difference of the two edge numbers.
The whole run from the first clock edge to the bench's end has 236,709 rising edges of ``clk`` and
23,671 of ``ring_clk``, and its length in sign-off's netlist run is 236,708.8 ns (``workload_ns``).
The occasion is therefore 91.2% of the run that the power figure averages.

The phases follow one another without overlap and fill the run. Each boundary is detected as
follows.

.. table:: Phase boundaries

   ===========================  =================================================================
   Phase                        Starts at the edge that
   ===========================  =================================================================
   reset                        is the first of the run
   ring loads                   first samples the core reset (``core_rst``, the reset root's
                                output) low after ``rst_n`` has risen
   ingest                       accepts the first sample beat (``samp_tvalid`` and ``samp_tready``)
   candidates and first layout  follows the accepted sample beat with ``samp_tlast``
   rounds                       first samples ``tick_valid`` high, the scheduler's round tick
   drain                        follows the last one that samples ``tick_valid`` high
   idle                         follows the one that accepts the result beat with ``res_tlast``
   ===========================  =================================================================

.. table:: Phases of the workload run

   ===========================  ==========  =========  =======  ======
   Phase                        First edge  Last edge  Cycles   Share
   ===========================  ==========  =========  =======  ======
   reset                                 1        112      112   0.05%
   ring loads                          113     18,390   18,278   7.72%
   ingest                           18,391     20,614    2,224   0.94%
   candidates and first layout      20,615     20,764      150   0.06%
   rounds                           20,765    236,527  215,763  91.15%
   drain                           236,528    236,562       35   0.01%
   idle                            236,563    236,709      147   0.06%
   Total                                 1    236,709  236,709    100%
   ===========================  ==========  =========  =======  ======

The ring loads carry 260 ring requests (``ring_in_valid`` high on a ``ring_clk`` edge), about 70
core cycles each: the ID read, 256 table words, which ``tbl_we`` writes into all six tables at once,
and the root, window and enable writes. Ingest takes one beat a cycle, 2,224 beats (16 streams of
139 samples). The 32 candidates then arrive and the scheduler lays out the first round. The rounds
phase holds 97 rounds with ``tick_valid`` high on 215,728 edges (97 times 2,224) and low on 35. The
drain is the last round's pipeline up to the last result beat. In the idle phase the testbench
reads the status registers over the ring, the other 2 of the run's 262 requests, and ends.

The monitor's counts agree with the testbench's own lines in the same run: ``FIGURE
occasion_cycles 215946``, ``schedule: 97 rounds`` and ``test workload: 32 result beats checked,
236709 clk cycles``.

6 Not run or not checked
========================

The sign-off run covered the design, bench, coverage, mutant and power checks alone. Its layout,
timing, IR drop, DRC and LVS checks were not run at commit f98db25, and the eco1 and eco2 layouts
were not broken down. Power was taken at TT, the corner that sign-off uses, and not at other
corners. Glitch power is left out, since sign-off's activity comes from a simulation without cell
delays. The SRAM figures rest on typical-only views and are estimates, as is the 0.31 mW added to
each bank. The split of the unnamed gates among units follows the rule of section 3 and is not a
measurement. No power was taken per phase, because sign-off gives the average over the whole run,
and a window (``[power]`` ``from_ns`` and ``to_ns``) would need a change of the configuration.

``scripts/power_breakdown.py`` was seen to fail on two bad inputs with this run's report. With one
table's read count lowered by 1,000 in the monitor's log it stopped with ``SRAM enables differ from
sign-off's activity`` for ``g_lane[3].u_lane.u_table.u_sram`` (89.8825% against 90.3050%), and with
the ``instances.tsv`` of eco1's sign-off run at the same commit it stopped with ``units sum to
95.621442 mW, sign-off gives 95.619589 mW``.
