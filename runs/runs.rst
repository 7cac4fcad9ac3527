=========================
Elster-PRACH layout runs
=========================

1 Runs
======

Each run that decided something has a record beside this file. Setup is read at the slow corner and
hold at the fast one, on the stage's own parasitics: placement estimates, global routes, or
extraction once the design is routed. A sign-off run gives sign-off's own figures. Area is the
standard-cell area without taps, fill and SRAMs.

.. table:: Runs

   ===  ==========================  =================  =========  =======  ========  ==========  ========  ===========
   Run  Record                      Stage reached      WNS (ps)   TNS      Hold      Overflow    DRC       Area (um2)
   ===  ==========================  =================  =========  =======  ========  ==========  ========  ===========
   0    synthesis_lanes             synthesis          -202.0     n/a      n/a       not run     not run   20,278.2
   1    01_placement                10_place_detail    +21.4      0        -11.4     not run     not run   8,196.8
   2    02_route_without_reserve    13_route_detail    +4.3       0        +5.8      0           6,343     8,657.4
   3    03_route_with_reserve       14_final           +24.0      0        +5.5      0 (1)       33 (2)    8,725.7
   4    04_signoff_full             sign-off of 3      +29.7      0        +4.5      not run     0         8,725.7
   5    05_port_and_sram_buffers    14_final           +13.5      0        +7.0      0 (1)       33 (2)    8,699.4
   6    06_region_trial             14_final (trial)   +31.9      0        +5.3      0 (1)       33 (2)    8,672.7
   7    07_signoff_full_run5        sign-off of 5      +22.4      0        +6.8      not run     0         8,699.4
   8    08_signoff_pass             sign-off, PASS     +40.0      0        +5.2      0 (1)       0 (3)     8,672.7
   9    09_clean_rebuild            sign-off, PASS     +40.0      0        +5.2      0 (1)       0 (3)     8,672.7
   10   10_eco1                     sign-off, PASS     +40.0      0        +5.2      0 (1)       0 (3)     8,682.3
   11   11_eco2                     sign-off, PASS     +40.0      0        +5.2      0 (1)       0 (3)     8,688.9
   12   12_release (base)           release, PASS      +40.0      0        +5.2      0 (1)       0 (3)     8,672.7
   12   12_release (eco1)           release, PASS      +40.0      0        +5.2      0 (1)       0 (3)     8,682.3
   12   12_release (eco2)           release, PASS      +40.0      0        +5.2      0 (1)       0 (3)     8,688.9
   13   13_bench_additions (base)   release, PASS      +40.0      0        +5.2      0 (1)       0 (3)     8,672.7
   13   13_bench_additions (eco1)   release, PASS      +40.0      0        +5.2      0 (1)       0 (3)     8,682.3
   13   13_bench_additions (eco2)   release, PASS      +40.0      0        +5.2      0 (1)       0 (3)     8,688.9
   14   14_base_1_1                 sign-off, PASS     +64.7      0        +7.4      0 (1)       0 (3)     8,883.2
   15   15_eco1_metal               sign-off, PASS     +58.6      0        +7.4      0 (1)       0 (3)     8,883.2
   16   16_eco2_metal               sign-off, PASS     +58.1      0        +7.4      0 (1)       0 (3)     8,883.2
   17   17_release_1_1 (base)       release, PASS      +64.7      0        +7.4      0 (1)       0 (3)     8,883.2
   17   17_release_1_1 (eco1)       release, PASS      +58.6      0        +7.4      0 (1)       0 (3)     8,883.2
   17   17_release_1_1 (eco2)       release, PASS      +58.1      0        +7.4      0 (1)       0 (3)     8,883.2
   18   18_power_breakdown          sign-off, power    not run    not run  not run   not run     not run   8,883.2
   19   19_eco_repair_case          eco stage (case)   +51.6      0        +6.9      not read    28 (2)    8,883.2
   20   20_bench_and_mutants        sign-off, checks   not run    not run  not run   not run     not run   8,883.2
   21   21_release_1_2 (base)       release, PASS      +64.7      0        +7.4      0 (1)       0 (3)     8,883.2
   21   21_release_1_2 (eco1)       release, PASS      +58.6      0        +7.4      0 (1)       0 (3)     8,883.2
   21   21_release_1_2 (eco2)       release, PASS      +58.1      0        +7.4      0 (1)       0 (3)     8,883.2
   22   22_base_1_3                 sign-off FAIL (4)  +28.1      0        +8.2      0 (1)       0 (3)     8,982.7
   23   23_gated_power_and_drop     sign-off, power    not run    not run  not run   not run     not run   8,982.7
   24   24_eco_1_3 (eco1)           sign-off, PASS     +14.1      0        +8.2      0 (1)       0 (3)     8,982.7
   24   24_eco_1_3 (eco2)           sign-off, PASS     +13.9      0        +8.2      0 (1)       0 (3)     8,982.7
   25   25_release_1_3 (base)       release, PASS      +28.1      0        +8.2      0 (1)       0 (3)     8,982.7
   25   25_release_1_3 (eco1)       release, PASS      +14.1      0        +8.2      0 (1)       0 (3)     8,982.7
   25   25_release_1_3 (eco2)       release, PASS      +13.9      0        +8.2      0 (1)       0 (3)     8,982.7
   26   26_grade_trace_and_trial    sign-off, timing   +19.5      0        +2.4      not read    not run   not read
   27   27_base_1_4                 sign-off, PASS     +20.8      0        +8.0      0 (1)       0 (3)     9,193.1
   28   28_eco_1_4 (eco1)           sign-off, PASS     +20.8      0        +8.0      0 (1)       0 (3)     9,193.1
   28   28_eco_1_4 (eco2)           sign-off, figures  +20.8      0        +7.9      0 (1)       not run   9,193.1
   29   29_drop_assumption_1_4      sign-off, power    not run    not run  not run   not run     not run   9,193.1
   30   30_release_1_4 (base)       release, PASS      +20.8      0        +8.0      0 (1)       0 (3)     9,193.1
   30   30_release_1_4 (eco1)       release, PASS      +20.8      0        +8.0      0 (1)       0 (3)     9,193.1
   30   30_release_1_4 (eco2)       release, PASS      +20.8      0        +7.9      0 (1)       0 (3)     9,193.1
   31   31_base_1_4_counts          14_final (trials)  +36.9      0        +4.6      0 (1)       not run   not read
   32   32_base_1_5                 sign-off, PASS     +33.6      0        +5.7      0 (1)       0 (3)     8,945.6
   33   33_eco_and_drop (eco1)      sign-off, PASS     +32.6      0        +5.7      0 (1)       0 (3)     8,945.6
   33   33_eco_and_drop (eco2)      sign-off, PASS     +32.1      0        +5.7      0 (1)       0 (3)     8,945.6
   34   34_release_1_5 (base)       release, PASS      +33.6      0        +5.7      0 (1)       0 (3)     8,945.6
   34   34_release_1_5 (eco1)       release, PASS      +32.6      0        +5.7      0 (1)       0 (3)     8,945.6
   34   34_release_1_5 (eco2)       release, PASS      +32.1      0        +5.7      0 (1)       0 (3)     8,945.6
   35   35_base_1_5_clock_counts    14_final (trials)  +25.3      0        +3.1      0 (1)       not run   not read
   36   36_base_1_6                 sign-off, PASS     +31.6      0        +2.1      0 (1)       0 (3)     8,898.5
   37   37_eco_and_drop_1_6 (eco1)  sign-off, PASS     +31.6      0        +2.1      0 (1)       0 (3)     8,898.5
   37   37_eco_and_drop_1_6 (eco2)  sign-off, PASS     +32.1      0        +2.1      0 (1)       0 (3)     8,898.5
   38   38_release_1_6 (base)       release, PASS      +31.6      0        +2.1      0 (1)       0 (3)     8,898.5
   38   38_release_1_6 (eco1)       release, PASS      +31.6      0        +2.1      0 (1)       0 (3)     8,898.5
   38   38_release_1_6 (eco2)       release, PASS      +32.1      0        +2.1      0 (1)       0 (3)     8,898.5
   39   39_eco_mend_1_7 (eco1)      sign-off, PASS     +31.6      0        +2.1      0 (1)       0 (3)     8,898.5
   39   39_eco_mend_1_7 (eco2)      sign-off, PASS     +31.9      0        +2.1      0 (1)       0 (3)     8,898.5
   40   40_release_1_7 (base)       release, PASS      +31.6      0        +2.1      0 (1)       0 (3)     8,898.5
   40   40_release_1_7 (eco1)       release, PASS      +31.6      0        +2.1      0 (1)       0 (3)     8,898.5
   40   40_release_1_7 (eco2)       release, PASS      +31.9      0        +2.1      0 (1)       0 (3)     8,898.5
   ===  ==========================  =================  =========  =======  ========  ==========  ========  ===========

Notes to the table:

(1) No gcell edge is over its real track count. The global route holds back half of M2 and a
quarter of M3 to M7, and about 2,300 tracks on some 2,000 edges are over that reduced capacity.

(2) 28 markers lie between the candidate pins and the notch's edges, and 5 between the M4
obstructions of banks that stand back to back. Sign-off's routing and DRC checks pass both. From run
14 on, the banks keep a spacing gap and only the 28 remain.

(3) Sign-off's router check; the layout flow's own check saw the markers of note (2), 33 up to run
13 and 28 from run 14 on.

(4) Only the record check failed, on the figures that release 1.3 moves. They were recorded after
the run.

Run 0 gives the synthesis estimate for six lanes, with ideal clocks and wire loads, and its area
includes the SRAMs. Run 1 has ideal clocks, so its hold figure is not a result. Run 2 stopped in
detailed routing, and its timing is that of the global route. Run 6 ran on a scratch copy of the
flow and is not in the build folder. Run 9 rebuilt run 8's layout from a clean clone, cell for
cell. Runs 10 and 11 are the late changes, each on the database of the run before it. Run 12 is
release 1.0: a clean ``make signoff`` of the release commit with the release bars on all three
revisions, whose layouts are byte for byte those of runs 9, 10 and 11. Run 13 adds bench cases
after the release and signs off commit f6ce727 in the same way, on the same layouts. Run 14 is base
1.1, with spare cells, decap and spaced banks, and runs 15 and 16 are the late changes made on its
spares in metal only, so their cell area is the base's. Area includes the spares and leaves out the
decap. Run 17 is release 1.1: a clean ``make signoff`` of commit 8b74b29 with the release bars, whose
layouts are byte for byte those of runs 14 to 16. Run 18 runs sign-off's power check on base 1.1's
layout with the testbench of commit f98db25 and splits its 95.62 mW by unit, SRAM and phase of the
workload. Run 19 is the timing repair of the late-change stage, shown on a copy of the first change
with two cells on distant spares. Its figures are the stage's own after the repair, and it is not
handed off. Run 20 changes the testbench and settles the mutant survivors of three draws, on the
same RTL and layouts. Run 21 is release 1.2: a clean ``make signoff`` of commit 4f4fcb4 with the
release bars, whose layouts are byte for byte those of run 17. Run 22 is base 1.3, with a clock gate
for each SRAM, and run 23 splits its power and gives the drop with every SRAM gate held open on a
copy of its layout. Run 24 makes both late changes again on base 1.3's spares in metal only, eco1
on the base and eco2 on eco1, so their cell area is the base's. Run 25 is release 1.3: a clean ``make signoff``
of commit f9a49a4 with the release bars, whose layouts are byte for byte those of runs 22 and 24. Run 26
traces release 1.3 for the 1.1 GHz grade and times a placed trial of its RTL at 0.909 ns with
sign-off's slack, clocks and electrical checks alone. Run 27 is base 1.4 at 0.909 ns, run 28 makes
both late changes again on its spares in metal only, and run 29 gives its drop with every SRAM gate
held open on a copy. Run 30 is release 1.4: a clean ``make signoff`` of the release commit with
the release bars. Run 31 counts base 1.4's layout-added cells and tries release 1.5's changes one at
a time, routed with the flow's extraction; its row gives trial G, which became base 1.5. Run 32 is
base 1.5, and run 33 makes both late changes again on its spares in metal only and gives its drop
with every SRAM gate held open on a copy. Run 34 is release 1.5: a clean ``make signoff`` of the
release commit with the release bars. Run 35 counts base 1.5's clock by group and tries release
1.6's clock structures, routed with the flow's extraction; its row gives trial C, which became base
1.6. Run 36 is base 1.6, and run 37 makes both late changes again on its spares in metal only and
gives its drop with every SRAM gate held open on a copy. Run 38 is release 1.6: a clean ``make
signoff`` of the release commit with the release bars. Run 39 mends the first late change and makes
both late changes again on base 1.6's spares in metal only, and run 40 is release 1.7: a clean
``make signoff`` of the release commit with the release bars.
