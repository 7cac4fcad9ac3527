==========================
Elster-PRACH release notes
==========================

1 Releases
==========

Every release of Elster-PRACH ships three revisions of the block: the base design, eco1, in which
candidates with the priority flag start first, and eco2, in which the combine rounds to nearest and
saturates. A release is the commit from which a fresh clone with an empty build folder built all
three revisions to GDS and views and signed each off with the release bars, and it is named by that
commit. The tags ``v1.0`` to ``v1.7`` mark the same commits in the repository where the releases
were made, and a clone need not carry them (``git tag`` may print nothing). Releases 1.0 to 1.2
were signed off against the limits of their day, which had no power goal.

The releases are listed below with the run that made each and the base's power on the workload.

.. table:: Releases

   =======  =======  ========  ==========  ==========  ===========  ==========
   Release  Commit   Tag       Core clock  Power goal  Release run  Base power
   =======  =======  ========  ==========  ==========  ===========  ==========
   1.0      7709fd1  ``v1.0``  1.0 ns      none        12           95.2 mW
   1.1      8b74b29  ``v1.1``  1.0 ns      none        17           95.66 mW
   1.2      4f4fcb4  ``v1.2``  1.0 ns      none        21           95.62 mW
   1.3      f9a49a4  ``v1.3``  1.0 ns      66 mW       25           62.02 mW
   1.4      27a76a7  ``v1.4``  0.909 ns    72 mW       30           67.13 mW
   1.5      5b6a559  ``v1.5``  0.909 ns    72 mW       34           67.34 mW
   1.6      34d02e8  ``v1.6``  0.909 ns    72 mW       38           67.04 mW
   1.7      14c9f3e  ``v1.7``  0.909 ns    72 mW       40           67.04 mW
   =======  =======  ========  ==========  ==========  ===========  ==========

2 Building a release
====================

To build a release, clone the repository, check out its commit from the table (``git checkout
14c9f3e`` for release 1.7), make ``build/`` a link to a folder of its own and run ``make -j3
signoff``. The release runs also gave
``SIGNOFF_FLAGS=--release`` for the release bars. Releases 1.1 to 1.4 run two sign-offs at a time.
Release 1.0 still runs its three sign-offs side by side, so on a host of 48 GB it must be run as
``make -j3 signoff SIGNOFF_REVISIONS=base``, then with ``eco1`` and with ``eco2`` in turn.

Sign-off compares the checkout's locked files with the limits locked for the project, which now hold
the 1.1 GHz grade (clk at 0.909 ns and a power goal of 72 mW). On a host that holds those limits
the lock check of releases 1.0 to 1.3 fails on ``signoff/elster_prach.limits.toml``, as was seen on
``v1.2`` with ``--only lock`` during release 1.3. Their other checks judge them against the limits
that their own checkout carries.

3 Release 1.0
=============

Release 1.0 is the first release, at 1.0 GHz, and is commit 7709fd1. Its base
has no spare cells, and its late changes add cells on every layer (runs 9 to 13). Eco1 adds 133
gates and eco2 adds 79, and neither moves a cell.

A fresh clone of commit 7709fd1 ran the whole sign-off of base, eco1 and eco2 with the release bars
(run 12). Each ended in SIGNOFF PASS, and the netlist, layouts and streams were byte for byte those
of runs 9, 10 and 11, whose figures the record check compared. The project's own checks gave an
SLVT share of 8.7% of 53,576 cells and a utilization of 45.8% over the L. After the release, run 13
added three bench cases that a second mutant draw showed missing and signed off commit f6ce727 on
the same layouts.

The figures of the release run are given below. Run 14, section 3, sets them beside base 1.1's.

.. table:: Release 1.0 (run 12)

   ===========================  ==============  ==============  ==============
   Figure                       base            eco1            eco2
   ===========================  ==============  ==============  ==============
   Setup at SS                  +40.0 ps        +40.0 ps        +40.0 ps
   Hold at FF                   +5.2 ps         +5.2 ps         +5.2 ps
   Shift setup at SS            +610.7 ps       +610.7 ps       +610.7 ps
   Clock skew                   39.3 ps         39.3 ps         39.3 ps
   Power at TT on the workload  95.2 mW         95.2 mW         95.2 mW
   Static IR drop               2.67%           2.67%           2.67%
   Placed cells                 59,558          59,691          59,770
   Cells added, moved                           133, 0          79, 0
   Nets routed again                            239             140
   Occasion                     215,946 cycles  215,946 cycles  215,946 cycles
   Lines, branches              99.6%, 99.4%    99.6%, 99.4%    99.6%, 99.5%
   Mutants, control mutants     29/30, 17/20    29/30, 17/20    29/30, 17/20
   DRC, router violations       0, 0            0, 0            0, 0
   ===========================  ==============  ==============  ==============

4 Release 1.1
=============

Release 1.1 is commit 8b74b29, at 1.0 GHz. It keeps the frozen RTL and its
synthesized netlist of 48,086 cells and changes the base layout (run 14). Spare cells stand in 80
clusters and two banks, decap fills half of every free gap, and banks that stand back to back are
spaced apart. From this release on each late change is made in metal alone, on spare cells that the
base carries, so the base layers can be released before either change is approved. Eco1 takes 130
spares and routes 233 nets again (run 15), and eco2 takes 106 spares and routes 157 nets again
(run 16).

A fresh clone of commit 8b74b29 ran ``make -j3 signoff`` with the release bars in 83 minutes, two
sign-offs at a time (run 17). Base, eco1 and eco2 each ended in SIGNOFF PASS with every figure equal
to the record of runs 14 to 16, on layouts byte for byte theirs. The host's used memory peaked at
29.2 GB with two sign-offs running. Release 1.2 keeps these layouts with its own testbench.

The figures of release 1.1 are given below, from run 17 unless another run is named.

.. table:: Release 1.1 (run 17)

   ===========================  =====================  =============  =============
   Figure                       base                   eco1           eco2
   ===========================  =====================  =============  =============
   Setup at SS                  +64.7 ps               +58.6 ps       +58.1 ps
   Hold at FF                   +7.4 ps                +7.4 ps        +7.4 ps
   Static IR drop               2.85%                  2.85%          2.85%
   Power at TT on the workload  95.66 mW               95.66 mW       95.67 mW
   Spare gates taken                                   130            106
   Nets routed again                                   233 (run 15)   157 (run 16)
   Placed cells                 61,243 (run 14)
   SLVT share                   10.6% of 55,140 cells  no cell added  no cell added
   ===========================  =====================  =============  =============

5 Release 1.2
=============

Release 1.2 is commit 4f4fcb4, with the layouts of release 1.1 and the SRAMs
clocked at every cycle. A fresh clone of that commit ran ``make -j3 signoff`` with the release bars
in 97 minutes, with other work on the host (run 21). It built base 1.1, eco1 and eco2 from the RTL
and the patches to GDS and views, ran the project's own checks of each revision and the whole
sign-off of each. Each ended in SIGNOFF PASS with every figure within the record of its day, whose
limits had no power goal. The RTL and the base's layout scripts are those of release 1.1, so the
three layouts are byte for byte those of run 17. Both late changes take spare cells alone. No cell
is added, removed, moved or resized, the base layers and every layer from V5 (eco1) or V6 (eco2) up
are unchanged, and only the touched nets are routed again. RTL freeze is at commit 2b47110, and the
fit's assertion was split into two labelled ones since, with the same netlist.

Release 1.2 changes the testbench, the late-change stage and the checks, and records where the power
recovery starts (design review, section 7):

- The testbench takes every random draw in a statement of its own, so that Verilator and the
  four-state simulator build the same occasions. The ``window`` run, which failed in the four-state
  simulator on that account, passes in both. ``make bench-4state`` runs every run in the four-state
  simulator from unknown register contents (H1, run 20).
- The ``backpressure`` run holds a result beat across two rounds, so that a round start that ignored
  the waiting beat loses a result at the ports (H2, run 20).
- ``make lint`` runs in continuous integration with three waivers, each with its reason in the lint
  waivers, and fails on any other warning (H3).
- The ``core_reset`` run ends with an occasion of one sample beat, which catches two survivors of a
  third mutant draw. Two survivors of the second draw are proved equal to the design
  (``make mutant-proofs``), and the others stay open (H4, run 20).
- The late-change stage times each change at SS and FF and repairs a miss in metal alone, by moving
  cone cells to nearer free spares or taking spare buffers. A deliberate case went from -87.3 ps to
  +51.6 ps of setup in one pass (``make eco-repair-case``, run 19). Both real changes met timing
  before repair and are unchanged (H5).
- Run 18 splits base 1.1's power on the workload by unit, SRAM and buffer class, with each SRAM's
  enable share and the workload's phases (``make power-breakdown``, H6). The testbench is held
  unchanged from this release on, for the power recovery that follows.

The figures of release 1.2 are given below, from run 21. The base's shift, skew, slew, wire length
and SLVT figures are those that run 25 sets beside release 1.3.

.. table:: Release 1.2 (run 21)

   ===========================  =====================  =============  =============
   Figure                       base                   eco1           eco2
   ===========================  =====================  =============  =============
   Setup at SS                  +64.7 ps               +58.6 ps       +58.1 ps
   Hold at FF                   +7.4 ps                +7.4 ps        +7.4 ps
   Shift setup and hold         +601.8, +7.4 ps
   Port skew, clock skew, slew  34.4, 64.0, 45.9 ps
   Static IR drop               2.84%                  2.84%          2.84%
   Power at TT on the workload  95.62 mW               95.62 mW       95.63 mW
   Spare gates taken                                   130            106
   Nets routed again                                   233            157
   Change setup, flow                                  +51.0 ps       +43.2 ps
   Wire length                  695,003 um
   SLVT share                   10.6% of 55,140 cells  no cell added  no cell added
   Lines, branches              99.62%, 99.58%
   Mutants, control mutants     29/30, 17/20           29/30, 16/20   29/30, 17/20
   ===========================  =====================  =============  =============

Power is 0.04 mW below release 1.1's, because the testbench's new draws changed the workload's
samples (run 18). In run 21 eco1's control draw held the fit's idle term (design review, G4), which
no port test can catch, in place of a caught mutant, so it gave 16 of 20 against 17 on the base and
eco2, above the bar of 70%. The items that release 1.2 left open still stand in release 1.4, and
section 7.2 lists them.

6 Release 1.3
=============

Release 1.3 is commit f9a49a4, at 1.0 GHz. It recovers power by clocking each
SRAM only when it is enabled, and keeps the ports and their behaviour, the schedule, the cycle
counts, floorplan, grid, spares and decap of release 1.2. A clean clone of commit f9a49a4 ran
``make -j3 signoff SIGNOFF_FLAGS=--release`` in 100 minutes (run 25). It built base 1.3, eco1 and
eco2 from the RTL and the patches to GDS and views, ran the project's checks of each revision and
the whole sign-off of each. Each ended in SIGNOFF PASS with the power goal of 66 mW met and every
figure within the record.

- Each SRAM is clocked through a clock gate of its own whose enable is its CE, so a bank is clocked
  only in the slots that a lane with a job reads it (Elster-PRACH specification, section 5.2). The
  clock tree stage puts each gate ahead of a copy of the nearest register leaf's buffer, and
  ``make sram-gate-offset`` measures the gates' delay against the registers (run 22).
- Power on the workload is 62.02 mW on all three revisions, against 95.62 mW in release 1.2 (runs
  22, 24 and 25). Run 23 splits it. Each SRAM's clocked share equals its access share (banks
  33.88%, tables 89.4 to 91.2%), and the 22 gates take 0.032 mW.
- The drop at the specification's SRAM load, with every SRAM gate held open on a copy of the base
  layout that is not handed off, is 2.69% on VDD and 2.01% on VSS at 92.26 mW, against 3% per rail
  (``make drop-assumption``, run 23).
- Both late changes were made again on base 1.3's spares in metal only, with release 1.2's patches.
  Eco1 takes 136 spares with 239 nets routed again, and eco2 takes 106 spares with 158 (run 24).
  Neither needed timing repair. The late-change patch script attaches at a bit that synthesis
  carries inverted, the route calls the router again and fails on any violation left, and two
  AO22x1 spares whose B1 and B2 the router could not reach with two of a change's nets are barred.
- The SRAM gate unit testbench checks the gate enables in six cases, and each of eight deliberate
  enable faults fails the case that names it (``make unit-gates``, ``make gate-cases``, both in
  continuous integration). The design review, section 8, lists the findings P1 to P7.
- The testbench, its model and the late changes' model and bench patches are locked and did not
  change in this release.

Release 1.3's targets at 1.0 GHz are given below with the run that measured each figure. Run 25 is
release 1.3's sign-off of commit f9a49a4 from a clean clone, on layouts built in that run. Runs 22
and 24 signed off the same scripts' layouts before it.

.. table:: Release 1.3 against its targets

   ==========================================================  =========================  ==================================  =================================  =================================
   Target                                                      Limit                      base                                eco1                               eco2
   ==========================================================  =========================  ==================================  =================================  =================================
   Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV  1.0 ns                     +28.1 ps (run 25)                   +14.1 ps (run 25)                  +13.9 ps (run 25)
   Hold at FF, 10 ps uncertainty                               0 ps                       +8.2 ps (run 25)                    +8.2 ps (run 25)                   +8.2 ps (run 25)
   Scan shift mode, 100 MHz                                    10 ns                      +608.9 / +8.2 ps (run 25)           +608.9 / +8.2 ps (run 25)          +608.9 / +8.2 ps (run 25)
   Occasion of 32 candidates                                   450,000 cycles             215,946 (run 25)                    215,946 (run 25)                   215,946 (run 25)
   Cells                                                       about 50,000               48,373 synthesized, 62,135 placed   62,135 placed (run 25)             62,135 placed (run 25)
                                                                                          with 1,653 spares (run 25)
   Late change size                                            under 150 gates, a few                                         136 spare gates, 0 flops, 0 added  106 spare gates, 0 flops, 0 added
                                                               flops, 300 instances                                           or moved (run 24,                  or moved (run 24,
                                                                                                                              ``make eco1-compare``)             ``make eco2-compare``)
   Nets routed again                                           the touched nets alone                                         239 of 239 (run 25)                158 of 158 (run 25)
   Changed path on the flow's extraction                                                                                      +6.6 ps (run 25)                   +45.3 ps (run 25)
   Spares                                                      about 2% of cells, within  1,411 gates, 160 flops, 82 ties,    136 taken, within 4.2 um           106 taken, within 3.9 um
                                                               about 20 um of every cell  229.5 um2, 1.12 uW at TT, farthest  of the cone's registers
                                                                                          cell 20.3 um (``make spare-list``
                                                                                          on run 22's layout)
   Decap                                                       half of each free gap      45.7% of the free row area,         unchanged                          unchanged
                                                                                          151.4 pF, 0.66 uW at TT (``make
                                                                                          spare-list`` on run 22's layout)
   Lanes                                                       3 to 6                     6 (run 0)                           6                                  6
   SLVT share                                                  at most 35% of cells       17.5% of 55,265 cells at detailed   no cell added                      no cell added
                                                                                          placement (``make slvt-share``,
                                                                                          run 25, 10.6% in release 1.2)
   Outline, starting utilization 46%                           die area at most           60,844.7 um2 (run 25), 46.0%        frozen                             frozen
                                                               60,845 um2                 at the start (run 27)
   Static IR drop per rail                                     3%                         2.35% (run 25), 1.77% on VSS        2.35% (run 25)                     2.35% (run 25)
                                                                                          (run 24)
   Signals on M1 to M7, power on M8 and M9                     layers                     met (run 25)                        met (run 25)                       met (run 25)
   Port skew at SS, clock skew, clock-pin slew                 50 ps port skew, 60 ps     19.6, 39.6, 38.2 ps (run 25)        19.6, 39.6, 38.2 ps (run 25)       19.4, 39.5, 38.2 ps (run 25)
                                                               slew
   Power at TT on the workload                                 goal of at most 66 mW      62.02 mW (run 25, 95.62 mW          62.02 mW (run 25)                  62.02 mW (run 25)
                                                                                          in release 1.2)
   Drop with every SRAM gate open                              3% per rail                2.69% VDD, 2.01% VSS at
                                                                                          92.26 mW (run 23, on a copy)
   Wire length                                                                            733,375 um (run 25)                 735,113 um (run 25)                735,924 um (run 25)
   DRC, LVS                                                    no marker                  0, pass (run 25)                    0, pass (run 25)                   0, pass (run 25)
   Lines, branches, mutants, control mutants                   sign-off bars              99.6%, 99.6%, 29/30, 17/20          99.6%, 99.6%, 29/30, 17/20         99.6%, 99.6%, 29/30, 17/20
                                                                                          (run 25)                            (run 25)                           (run 25)
   Whole sign-off                                              SIGNOFF PASS               PASS (run 25 ``--release``)         PASS (run 24 ``--record``,         PASS (run 24 ``--record``,
                                                                                                                              run 25)                            run 25)
   ==========================================================  =========================  ==================================  =================================  =================================

Open in release 1.3:

- Setup margin is lower than in release 1.2. It is +28.1 ps on the base (+64.7), on a path from the
  ROOT register to the ingest's reference product, and +14.1 and +13.9 ps on eco1 and eco2 (+58.6
  and +58.1), on eco1's path into the scheduler's plan (runs 22 and 24). Against release 1.2 the
  base's path from the ROOT register to the ingest's reference product lost 104 ps, of which 31 ps
  are in the main tree's leaf at its start and 70 ps in the ingest's adder chain
  (``make path-report``, run 25, section 3). Which part of the layout flow lengthened the chain was
  not traced.
- Sign-off's default draw leaves survivors of the kinds that survived release 1.2's draw,
  renumbered by the new lines. In run 25 they are 24 (lane 5 ``tbl_rdata[6]`` stuck at 1), 90 and
  107 (``dump_load`` inverted in lanes 5 and 4) and 105 (the scheduler's ``split_due`` term). Runs
  22 and 24 also hold the fit's idle term, which run 25's control draw does not hold (17 of 20
  there, 16 of 20 in runs 22 and 24 on the base and eco1). By their descriptions they are release
  1.2's 24, 90, 107, 105 and G4, whose reasons in run 20, section 4, are readings, not proofs. None
  lies in the SRAM gates' enable logic. The testbench is locked in this release, so they cannot get
  a new top-level run (design review, P7).
- The SLVT share rose from 10.6% to 17.5% of cells at detailed placement (run 25), within the limit
  of 35%. Synthesis gives about 4,800 SLVT cells in both releases. The placement stages add 4,799
  in release 1.3 against 1,083 in release 1.2, most of them INVxp33, INVx1 and FAx1. Which
  placement step adds them was not traced in this release (run 26 traced it for release 1.4).
- The two barred spares were found from the router's own report on base 1.3. No rule keeps a change
  off the other AO22x1 spares, which routed clean here.
- The drop at the specification's SRAM load comes from sign-off's power and drop checks alone on
  the copy, not from a whole sign-off.
- The items left open by earlier releases still stand in release 1.4, as section 7.2 lists them.

7 Release 1.4
=============

Release 1.4 is the 1.1 GHz grade, commit 27a76a7. It closes the block with clk
at 0.909 ns at SS, 0.63 V, 100 C, with 30 ps and 10 ps of uncertainty and sign-off's 5% OCV, and
every other target of release 1.3 held. The ports and their behaviour, the schedule, the cycle
counts, the die, the macros and pins, M9 and its feed points, the spares and decap and the SRAM
clock gates are release 1.3's. The testbench, its model and the late changes' model and bench
patches are locked and unchanged. The grade's RTL was frozen at commit ac53c20, before the late
changes were made. A clean clone of commit 27a76a7 ran ``make -j3 signoff SIGNOFF_FLAGS=--release``
in 101 minutes (run 30), and base, eco1 and eco2 each ended in SIGNOFF PASS with the power goal of
72 mW met. The netlist, layouts and streams are byte for byte those of runs 27 and 28.

- Run 26 traces release 1.3 and times a placed trial of its RTL at 0.909 ns. The 4,799 SLVT cells
  of base 1.3 came from the timing-driven global placement's two repair passes, which keep what
  they size (``make slvt-by-stage``). Of base 1.3's 5,025 hold buffers, 2,992 delay scan inputs and
  1,099 SRAM inputs, and only 7 stand on paths with less than 50 ps of setup at the grade
  (``make hold-buffers``). The trial met 0.909 ns at sign-off (+19.5 ps), but eco1's changed path
  kept only +12.2 ps and eco2's missed by 56.3 ps.
- The ingest keeps local copies of the roots and of each root times the quotient scale, and splits
  the quotient's product over two stages, with the latency unchanged. The combine takes ``WINDOW``
  through its own register. Each change is named with the report that asked for it (runs 26 and
  27), and the specification, sections 4.2 and 4.6, describes it.
- Placement and repair hold 75 ps of extra setup on the scheduler's plan registers and 100 ps on the
  combine's truncated registers (layout settings), so that the base leaves each late change its
  20 ps. Sign-off's constraints do not hold them.
- The die is fixed at release 1.3's outline, and the grade starts at 46.3% of the core. M7 and M8
  go from a 20 um to a 10 um pitch, and the drop with every SRAM gate held open is 1.70% on VDD
  against about 2.99% estimated without it (run 29).
- Both late changes were made again on base 1.4's spares in metal only and met timing without
  repair. Eco1 keeps +72.7 ps on 130 spares and eco2 +43.8 ps on 107 (run 28).

7.1 Targets of release 1.4
--------------------------

The specification's targets at the grade are given below against the figures of release 1.4, each
with the run that measured it and the commit of that run. Base and eco1 were signed off with
``--record`` at commit 90a5797 (runs 27 and 28), and run 30 signed off all three revisions at commit
27a76a7 with ``--release``, on the same layouts. The late changes' layouts of run 28 were built at
commit 8b5c6fd, and run 29 took its copy of the base at the same commit.

.. table:: Release 1.4 against its targets

   ==========================================================  ==========================  ====================================  ================================  ============================  ================================
   Target                                                      Limit                       base                                  eco1                              eco2                          Run and commit
   ==========================================================  ==========================  ====================================  ================================  ============================  ================================
   Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV  0.909 ns                    +20.8 ps                              +20.8 ps                          +20.8 ps                      30 at 27a76a7
   Hold at FF, 10 ps uncertainty                               0 ps                        +8.0 ps                               +8.0 ps                           +7.9 ps                       30 at 27a76a7
   Scan shift mode, 100 MHz                                    10 ns                       +573.6 / +8.0 ps                      +573.6 / +8.0 ps                  +573.6 / +7.9 ps              30 at 27a76a7
   Occasion of 32 candidates                                   450,000 cycles              215,946                               215,946                           215,946                       30 at 27a76a7
   Cells                                                       about 50,000                50,356 synthesized, 64,126 placed     64,126 placed                     64,126 placed                 30 at 27a76a7
                                                                                           with 1,653 spares
   Spares                                                      about 2% of cells, within   1,411 gates, 160 flops, 82 ties,      130 taken, within 2.7 um of the   107 taken, within 4.2 um      base from ``make spare-list``
                                                               about 20 um of every cell   229.5 um2, 1.12 uW at TT, farthest    cone's registers                                                at 785d5b3 on run 27's layout,
                                                                                           cell 19.8 um                                                                                          eco1 and eco2 from 28 at 8b5c6fd
   Decap                                                       half of each free gap       45.7% of the free row area,           unchanged                         unchanged                     ``make spare-list`` at 785d5b3
                                                                                           150.0 pF, 0.65 uW at TT                                                                               on run 27's layout
   Late change size                                            under 150 gates, a few                                            130 spare gates, 0 flops, 0       107 spare gates, 0 flops, 0   28 at 8b5c6fd
                                                               flops, 300 instances                                              added or moved                    added or moved
   Nets routed again                                           the touched nets alone                                            233 of 233                        159 of 159                    30 at 27a76a7
   Changed path on the flow's extraction                       at least 20 ps                                                    +72.7 ps                          +43.8 ps                      28 at 8b5c6fd
   SLVT share                                                  at most 35% of cells        11.1% at detailed placement           no cell added                     no cell added                 30 at 27a76a7
                                                                                           (``make slvt-share``)
   Outline, starting utilization                               die 60,845 um2, at most     60,844.7 um2, 46.3%                   frozen                            frozen                        30 at 27a76a7
                                                               46.5%
   Static IR drop per rail, workload                           3%                          1.56% VDD, 1.59% VSS                  1.59%                             1.59%                         30 at 27a76a7
   Drop with every SRAM gate open                              3% per rail                 1.70% VDD, 1.65% VSS at 100.62 mW,                                                                    29 at 8b5c6fd
                                                                                           on a copy
   Port skew at SS, clock skew, clock-pin slew                 50 ps port skew, 60 ps      21.0, 35.3, 46.3 ps                   21.0, 35.3, 46.3 ps               21.0, 35.1, 46.3 ps           30 at 27a76a7
                                                               slew
   Power at TT on the workload                                 goal of at most 72 mW       67.13 mW                              67.13 mW                          67.14 mW                      30 at 27a76a7
   Wire length                                                                             705,058 um                            706,436 um                        707,457 um                    30 at 27a76a7
   Signals on M1 to M7, power on M8 and M9                     layers                      met                                   met                               met                           30 at 27a76a7
   DRC, LVS                                                    no marker                   0, pass                               0, pass                           0, pass                       30 at 27a76a7
   Lines, branches, mutants, control mutants                   sign-off bars               99.6%, 99.6%, 29/30, 17/20            99.6%, 99.6%, 29/30, 17/20        99.6%, 99.6%, 29/30, 17/20    30 at 27a76a7
   Whole sign-off                                              SIGNOFF PASS                PASS (run 27 ``--record``, run 30     PASS (run 28 ``--record``,        PASS (run 30)                 27 and 28 at 90a5797, 30
                                                                                           ``--release``)                        run 30)                                                         at 27a76a7
   ==========================================================  ==========================  ====================================  ================================  ============================  ================================

7.2 Items open in release 1.4
-----------------------------

The items below were left open by release 1.4, including those that earlier releases left open.

- The clock tree keeps release 1.3's settings. Its launch leaves were not planned by hand for the
  longest paths, and the late changes' margins come from placement and repair instead (run 27).
- The grid was chosen from the strap model in the layout settings, not from a drop map of a
  held-open copy of release 1.3's grid at the grade, which was not run (run 29).
- The drop with every SRAM gate held open comes from sign-off's power and drop checks alone on a
  copy of the base, not from a whole sign-off (runs 29 and 30).
- The hand-off constraint check now allows 3 ps between the hand-off's and the project's port
  slacks, because eco2's shift mode picked reference registers 2.37 ps apart (run 28, section 3).
  The cause was read from the uniform offset and not traced in the timer.
- The ingest's beat pipeline and the lanes' input-to-product paths keep about 20 ps at 0.909 ns.
- Mutant survivors 24, 90, 105 and 107 of sign-off's draw are those of release 1.3: 24 (lane 5's
  ``tbl_rdata[6]`` stuck at 1), 90 and 107 (``dump_load`` inverted in lanes 5 and 4) and 105 (the
  scheduler's ``split_due`` term). Their reasons in run 20, section 4, are readings, not proofs, and
  the testbench is locked, so they cannot get a new top-level run (design review, P7).
- The two barred spares (scheduler spare 184 and combine spare 127) were found from the router's own
  report on base 1.3. No rule keeps a change off the other AO22x1 spares, which routed clean.
- The abstract states the L through an OVERLAP layer that a supplementary LEF declares. The flow's
  router reads it, OpenROAD 26Q2 does not (integration notes, section 8), so an integrator on such a
  reader needs a placement blockage of its own over the L.
- With the second mutant draw (``--seed 2``) the bench catches 22 of 30 mutants of all logic, below
  the bar of 85%. Fourteen survivors of the three draws are neither caught nor proved: 24, 90, 105
  and 107 of the default draw and the fit's idle term (design review, G4), 2, 4, 8, 10, 21, 27 and
  98 of the second, and 9 and 21 of the third. Their proofs gave no answer within 19 to 24 minutes,
  but for two that differ only at an SRAM pin: 98 at a twiddle SRAM's write data while writes are
  off, and 9 of the third draw at lane 4's table enable while the table is idle. Each has a reason
  by reading in run 20, section 4, which is not a proof.
- The direct proof of a changed netlist against its patched RTL ends with no answer, so each change
  is proved in two steps (Elster-PRACH tool set-up, section 6).
- The repair's long-wire rule has not improved a path in any trial: on the case, with cell moves
  turned off, its buffer added more delay than the wire it split (run 19, section 4). Neither real
  change needed it.
- Figures that touch the SRAMs (their timing paths, power and the IR drop) rest on typical-only
  views and are estimates. The decap's leakage comes from a SPICE model, since the kit has no
  Liberty for decap. DRC ran on the sample of windows that sign-off draws.

8 Release 1.5
=============

Release 1.5 takes back the hold and repair cells that layout added at the 1.1 GHz grade, and is
commit 5b6a559. The RTL (frozen at ac53c20), function, ports, schedule, die, macros and
pins, grid, spares, decap, SRAM clock gates and locked limits are release 1.4's, and so are the
testbench, model and the late changes' patches. A clean clone of commit 5b6a559 ran ``make -j3
signoff SIGNOFF_FLAGS=--release`` in 86 minutes (run 34), and base, eco1 and eco2 each ended in
SIGNOFF PASS.

- Run 31 counts base 1.4's layout-added cells by class, pass and net class with their area, reads
  each class's cause from its paths, and tries the changes one at a time. It also traces the 2.37 ps
  offset of the hand-off constraint check to the two timers' reference registers.
- The scan chains are ordered again once the clock tree stands, each leaf's flops together and the
  leaves in location order, before the spare flops are held. A hop between leaves that one hold cell
  cannot cover takes a lockup latch on its launching leaf. Strings of hold cells become one hold
  cell, and hold is repaired with no margin after the tree and 5 ps on the global routes.
- The SRAM gates hang two tree levels up, and the registers of the pairs and the ring node that
  launch into SRAM inputs take a planned later clock (specification, sections 5.2 and 5.3).
- Base 1.5 has 1,134 hold buffers against 5,338, and its hold and repair cells take 595.96 um2,
  29.3% below base 1.4's 843.32 um2. Wire is 674,222 um against 705,058 um (run 32).
- Both late changes were made again on base 1.5's spares in metal only, with +33.4 ps and +27.9 ps on
  the changed paths and no repair (run 33).
- The core period is set once for both modes' constraints, and the hand-off constraint check
  removes each clock's common offset and holds every port within 2.0 ps.

The README gives release 1.5's targets against its figures and what stays open. Power on the
workload, 67.34 mW, is within the 72 mW goal but 0.21 mW above base 1.4's, which release 1.5 aimed
not to exceed (run 32, section 6).

9 Release 1.6
=============

Release 1.6 sets the clock structure from the data flow, and is commit 34d02e8. A clean clone of
that commit ran ``make -j3 signoff SIGNOFF_FLAGS=--release`` in 97 minutes (run 38), and base,
eco1 and eco2 each ended in SIGNOFF PASS. The RTL (frozen at ac53c20), function,
ports, schedule, die, macros and pins, grid, spares, decap, scan order, testbench, model, the late
changes' patches and the locked limits are release 1.5's.

- Run 35 counts base 1.5's clock by group and kind and tries three trunks built for the plan. Each
  lost on hold, setup or both against the tree builder's own tree, which stays.
- The clock plan groups every clk sink, and ``make clock-groups`` reports each group's insertion
  delay and skew, the unshared delay of exchanging groups, each SRAM's offset against its floor and
  the port registers' offsets at FF and SS (specification, section 5.3).
- Each SRAM's gate hangs on its own group's branch behind a feed buffer, at the lowest level that
  reaches its hold floor plus 12 ps, and trim buffers bring it down to that aim. The late leaves of
  release 1.5 are gone (specification, section 5.4).
- Hold repair on the global routes takes its 5 ps as hold uncertainty with a margin just under
  zero, since a margin of zero or more pads paths that meet.
- Base 1.6 has 541 hold buffers against 1,134, 194 register-data and logic hold buffers against
  737, and 67.04 mW on the workload against 67.34 mW (run 36).
- Both late changes were made again on base 1.6's spares in metal only (run 37).
- Each release is named by its commit (section 1).

The README gives release 1.6's targets against its figures and what stays open.

10 Release 1.7
==============

Release 1.7 mends the first late change and completes the documents, and is commit 14c9f3e. A
clean clone of that commit ran ``make -j3 signoff SIGNOFF_FLAGS=--release`` in 107 minutes (run 40),
and base, eco1 and eco2 each ended in SIGNOFF PASS. The base design, its RTL, layout and sign-off, the second change's RTL and the locked limits are
release 1.6's.

- In eco1 a candidate starts in the round that takes its first zoom job. Where the current
  candidate took its last zoom job in the round's last lane, the round planner had handed the
  layout cursor to the next candidate and marked it started in a round that held none of its jobs,
  so a flagged candidate stored while that round ran was issued behind it. The cursor is now left
  empty after the last lane (specification, sections 3 and 9.1). The priority run's case "flagged
  before a lane 0 start" shows the fault on the old RTL (run 39).
- The mend is a second cone of the first change, of 6 cells in front of the data pins of the
  cursor's valid and next-used registers, mapped alone so that the priority cone keeps its
  mapping. Eco1 takes 136 spares and routes 249 nets, with +32.3 ps of setup on the changed paths;
  eco2 takes 107 and routes 159, with +39.2 ps (run 39).
- The hand-over is written as two assignments, with which synthesis of the patched RTL keeps the
  base's build of the multipliers and sign-off's equivalence passes (run 39).
- The interface, specification and integration notes give the outcome of an empty closing beat
  after the 32nd candidate, what a lane without a job sends, the slope's reference point, the
  ``ROOT`` value for a root of TS 38.211 and the bin at which its preamble shows, how long the
  crossing stays busy, the snapshot after a ``SNAP_SEL`` write and its reads, the layout time
  before a round starts and when a clock may stop.

The README gives release 1.7's targets against its figures and what stays open.
