# Elster-PRACH

Elster-PRACH is the PRACH fine-timing estimator of a 5G NR base-station baseband SoC, one block per
100 MHz carrier. It takes one occasion of 16 beam streams of 139 subcarriers on a 32-bit
AXI4-Stream, multiplies each sample by the conjugate Zadoff-Chu references of two roots into 16
bank SRAMs, and evaluates 17 zoom points and one split-band point around each of up to 32 coarse
candidates on six chirp-z lanes, each with its own twiddle SRAM. A combine and fit stage returns the
timing advance of each candidate in sixteenths of a coarse bin on a 64-bit AXI4-Stream. A
daisy-chained register ring on its own 100 MHz clock loads the roots and tables. The block is laid
out flat in ASAP7 as one level, `elster_prach`, on an L-shaped die.

![Routed layout](doc/images/final.png)

The picture shows the routed base design of release 1.4, drawn by the layout flow's `flow/draw.tcl`
in run 30: 16 bank SRAMs in pairs along the north and south edges, six lanes with their tables in
the middle, the back end in the east arm, and the notch for the coarse detector in the north-east.
Spare cells stand in 80 clusters over the L and in two banks beside the scheduler and the combine,
and decap fills half of every free gap. Each SRAM's clock gate stands beside the register leaf that
it hangs on and is too small to see at this scale. The two later revisions differ from it on M1 to
M5 only, and look the same at this scale.

## Revisions

Three revisions ship. The late changes are taken after netlist freeze as patches in `eco/` and as a
layout stage on the routed database of the revision before. Since release 1.1 each change is made
in metal alone, on spare cells that the base carries, so the base layers can be released before
either change is approved (Elster-PRACH specification, sections 6.5 and 9, and integration notes,
sections 9 and 10).

| Revision | Change | Start | Runs |
|---|---|---|---|
| base | none | RTL | `runs/27_base_1_4.rst`, release `runs/30_release_1_4.rst` |
| eco1 | candidates with the priority flag start first, on 130 spares | base's final database | `runs/28_eco_1_4.rst`, release `runs/30_release_1_4.rst` |
| eco2 | the combine rounds to nearest and saturates, on 107 spares | eco1's final database | `runs/28_eco_1_4.rst`, release `runs/30_release_1_4.rst` |

Release 1.4 is the 1.1 GHz grade, the tag `v1.4` on commit 27a76a7. Release 1.3 is the tag
`v1.3` on commit f9a49a4, at 1.0 GHz. Release 1.2 is the tag `v1.2` on commit 4f4fcb4,
with the layouts of release 1.1 and the SRAMs clocked at every cycle (run 21). Release 1.1 is the
tag `v1.1` on commit 8b74b29, with the same layouts as release 1.2 and release 1.1's testbench
(run 17). Release 1.0 is the tag `v1.0` on commit 7709fd1: its base has no spare cells and its late
changes add cells on every layer (runs 9 to 13). Releases 1.0 to 1.2 were signed off against the
limits of their day, which had no power goal; release 1.2 draws 95.62 mW on the workload.

To build a release, clone the repository, check out its tag (or commit), make `build/` a link to a
folder of its own and run `make -j3 signoff`. Releases 1.1 to 1.3 run two sign-offs at a time.
Release 1.0 still runs its three sign-offs side by side, so on a host of 48 GB it must be run as
`make -j3 signoff SIGNOFF_REVISIONS=base`, then with `eco1` and with `eco2` in turn. Sign-off
compares the checkout's locked files with the limits locked for the project, which now hold the
1.1 GHz grade (clk at 0.909 ns and a power goal of 72 mW), so on a host that holds those limits the
lock check of releases 1.0 to 1.3 fails on `signoff/elster_prach.limits.toml` (seen on `v1.2` with
`--only lock` in release 1.3), and their other checks judge them against the limits that their own
checkout carries.

## Status

### Release 1.4

Release 1.4 closes the block at the 1.1 GHz grade: clk at 0.909 ns at SS, 0.63 V, 100 C, with 30 ps
and 10 ps of uncertainty and sign-off's 5% OCV, and every other target of release 1.3 held. The
ports and their behaviour, the schedule, the cycle counts, the die, the macros and pins, M9 and its
feed points, the spares and decap and the SRAM clock gates are release 1.3's. The testbench, its
model and the late changes' model and bench patches are locked and unchanged. A clean clone of
commit 27a76a7 ran `make -j3 signoff SIGNOFF_FLAGS=--release` (run 30), and base, eco1 and
eco2 each ended in SIGNOFF PASS with the power goal of 72 mW met. The grade's RTL was frozen at
commit ac53c20, before the late changes were made.

- Run 26 traces release 1.3 and times a placed trial of its RTL at 0.909 ns. The 4,799 SLVT cells
  of base 1.3 came from the timing-driven global placement's two repair passes, which keep what
  they size (`make slvt-by-stage`). Of base 1.3's 5,025 hold buffers, 2,992 delay scan inputs and
  1,099 SRAM inputs, and only 7 stand on paths with less than 50 ps of setup at the grade
  (`make hold-buffers`). The trial met 0.909 ns at sign-off (+19.5 ps), but eco1's changed path
  kept only +12.2 ps and eco2's missed by 56.3 ps.
- The ingest keeps local copies of the roots and of each root times the quotient scale, and splits
  the quotient's product over two stages, with the latency unchanged. The combine takes `WINDOW`
  through its own register. Each change is named with the report that asked for it (runs 26 and
  27), and the specification, sections 4.2 and 4.6, describes it.
- Placement and repair hold 75 ps of extra setup on the scheduler's plan registers and 100 ps on
  the combine's truncated registers (`flow/settings.tcl`), so that the base leaves each late change
  its 20 ps. Sign-off's constraints do not hold them.
- The die is fixed at release 1.3's outline, and the grade starts at 46.3% of the core. M7 and M8
  go from a 20 um to a 10 um pitch, and the drop with every SRAM gate held open is 1.70% on VDD
  against about 2.99% estimated without it (run 29).
- Both late changes were made again on base 1.4's spares in metal only and met timing without
  repair: eco1 at +72.7 ps on 130 spares, eco2 at +43.8 ps on 107 (run 28).

Open in release 1.4:

- The clock tree keeps release 1.3's settings. Its launch leaves were not planned by hand for the
  longest paths, and the late changes' margins come from placement and repair instead (run 27).
- The grid was chosen from the strap model in `flow/settings.tcl`, not from a drop map of a
  held-open copy of release 1.3's grid at the grade, which was not run (run 29).
- The hand-off constraint check now allows 3 ps between the hand-off's and the project's port
  slacks, because eco2's shift mode picked reference registers 2.37 ps apart (run 28, section 3).
  The cause was read from the uniform offset and not traced in the timer.
- The ingest's beat pipeline and the lanes' input-to-product paths keep about 20 ps at 0.909 ns.
- Mutant survivors 24, 90, 105 and 107 of sign-off's draw are those of release 1.3, and the items
  open from earlier releases stand as listed below.

The targets below are the specification's at the grade. Each figure names the run that measured it,
with base 1.3's figure at 1.0 ns from run 25 beside it.

| Target | Limit | base | eco1 | eco2 | base 1.3 |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 0.909 ns | +20.8 ps (run 30) | +20.8 ps (run 30) | +20.8 ps (run 30) | +28.1 ps at 1.0 ns |
| Hold at FF, 10 ps uncertainty | 0 ps | +8.0 ps (run 30) | +8.0 ps (run 30) | +7.9 ps (run 30) | +8.2 ps |
| Scan shift mode, 100 MHz | 10 ns | +573.6 / +8.0 ps (run 30) | +573.6 / +8.0 ps (run 30) | +573.6 / +7.9 ps (run 30) | +608.9 / +8.2 ps |
| Occasion of 32 candidates | 450,000 cycles | 215,946 (run 30) | 215,946 | 215,946 | 215,946 |
| Cells | about 50,000 | 50,356 synthesized, 64,126 placed with 1,653 spares (run 30) | 64,126 placed | 64,126 placed | 48,373, 62,135 |
| Spares | about 2% of cells, within about 20 um of every cell | 1,411 gates, 160 flops, 82 ties, 229.5 um2, 1.12 uW at TT, farthest cell 19.8 um (`make spare-list` on run 27's layout) | 130 taken, within 2.7 um of the cone's registers | 107 taken, within 4.2 um | farthest 20.3 um |
| Decap | half of each free gap | 45.7% of the free row area, 150.0 pF, 0.65 uW at TT (`make spare-list` on run 27's layout) | unchanged | unchanged | 45.7%, 151.4 pF |
| Late change size | under 150 gates, a few flops, 300 instances | | 130 spare gates, 0 flops, 0 added or moved (run 28) | 107 spare gates, 0 flops, 0 added or moved (run 28) | 136, 106 |
| Nets routed again | the touched nets alone | | 233 of 233 (run 30) | 159 of 159 (run 30) | 239, 158 |
| Changed path on the flow's extraction | at least 20 ps | | +72.7 ps (run 28) | +43.8 ps (run 28) | +6.6, +45.3 ps at 1.0 ns |
| SLVT share | at most 35% of cells | 11.1% at detailed placement (`make slvt-share`, run 30) | no cell added | no cell added | 17.5% |
| Outline, starting utilization | die 60,845 um2, at most 46.5% | 60,844.7 um2, 46.3% (run 30) | frozen | frozen | 60,844.7 um2, 46.0% |
| Static IR drop per rail, workload | 3% | 1.56% VDD, 1.59% VSS (run 30) | 1.59% | 1.59% | 2.35%, 1.77% |
| Drop with every SRAM gate open | 3% per rail | 1.70% VDD, 1.65% VSS at 100.62 mW (run 29, on a copy) | | | 2.69%, 2.01% |
| Port skew at SS, clock skew, clock-pin slew | 50 ps port skew, 60 ps slew | 21.0, 35.3, 46.3 ps (run 30) | 21.0, 35.3, 46.3 ps | 21.0, 35.1, 46.3 ps | 19.6, 39.6, 38.2 ps |
| Power at TT on the workload | goal of at most 72 mW | 67.13 mW (run 30) | 67.13 mW | 67.14 mW | 62.02 mW at 1.0 GHz |
| Wire length | | 705,058 um (run 30) | 706,436 um | 707,457 um | 733,375 um |
| Signals on M1 to M7, power on M8 and M9 | layers | met (run 30) | met | met | met |
| DRC, LVS | no marker | 0, pass (run 30) | 0, pass | 0, pass | 0, pass |
| Lines, branches, mutants, control mutants | sign-off bars | 99.6%, 99.6%, 29/30, 17/20 (run 30) | 99.6%, 99.6%, 29/30, 17/20 | 99.6%, 99.6%, 29/30, 17/20 | 99.6%, 99.6%, 29/30, 17/20 |
| Whole sign-off | SIGNOFF PASS | PASS (run 27 `--record`, run 30 `--release`) | PASS (run 28 `--record`, run 30) | PASS (run 30) | PASS (run 25) |

### Release 1.3

Release 1.3 recovers power by clocking each SRAM only when it is enabled, and keeps the ports and
their behaviour, the schedule, the cycle counts, floorplan, grid, spares and decap of release 1.2.
A clean clone of commit f9a49a4 ran `make -j3 signoff SIGNOFF_FLAGS=--release` (run 25): it built
base 1.3, eco1 and eco2 from the RTL and the patches to GDS and views, ran the project's checks of
each revision and the whole sign-off of each, and each ended in SIGNOFF PASS with the power goal of
66 mW met and every figure within the record. Release 1.3 is the tag `v1.3` on that commit.

- Each SRAM is clocked through a clock gate of its own whose enable is its CE, so a bank is clocked
  only in the slots that a lane with a job reads it (Elster-PRACH specification, section 5.2). The
  layout puts each gate ahead of a copy of the nearest register leaf's buffer (`flow/cts.tcl`), and
  `make sram-gate-offset` measures the gates' delay against the registers (run 22).
- Power on the workload is 62.02 mW on all three revisions, against 95.62 mW in release 1.2 (runs 22,
  24 and 25). Run 23 splits it: each SRAM's clocked share equals its access share (banks 33.88%,
  tables 89.4 to 91.2%), and the 22 gates take 0.032 mW.
- The drop at the specification's SRAM load, with every SRAM gate held open on a copy of the base
  layout that is not handed off, is 2.69% on VDD and 2.01% on VSS at 92.26 mW, against 3% per rail
  (`make drop-assumption`, run 23).
- Both late changes were made again on base 1.3's spares in metal only, with release 1.2's patches:
  eco1 on 136 spares with 239 nets routed again, eco2 on 106 spares with 158 (run 24). Neither needed
  timing repair. The late-change patch script attaches at a bit that synthesis carries inverted,
  the route calls the router again and fails on any violation left, and two AO22x1 spares whose
  B1 and B2 the router could not reach with two of a change's nets are barred.
- `tb/unit/sram_gates_tb.sv` checks the gate enables in six cases, and each of eight deliberate
  enable faults fails the case that names it (`make unit-gates`, `make gate-cases`, both in
  continuous integration). The design review, section 8, lists the findings P1 to P7.
- The testbench, its model and the late changes' model and bench patches are locked and did not
  change in this release.

Open in release 1.3:

- Setup margin is lower than in release 1.2: +28.1 ps on the base (+64.7), on a path from the ROOT
  register to the ingest's reference product, and +14.1 and +13.9 ps on eco1 and eco2 (+58.6 and
  +58.1), on eco1's path into the scheduler's plan (runs 22 and 24). Against release 1.2 the base's
  path from the ROOT register to the ingest's reference product lost 104 ps: 31 ps in the main
  tree's leaf at its start and 70 ps in the ingest's adder chain (`make path-report`, run 25,
  section 3). Which part of the layout flow lengthened the chain was not traced.
- Sign-off's default draw leaves survivors of the kinds that survived release 1.2's draw, renumbered
  by the new lines: 24 (lane 5 `tbl_rdata[6]` stuck at 1), 90 and 107 (`dump_load` inverted in
  lanes 5 and 4) and 105 (the scheduler's `split_due` term) in run 25, and in runs 22 and 24 also
  the fit's idle term, which run 25's control draw does not hold (17 of 20 there, 16 of 20 in runs
  22 and 24 on the base and eco1). By their descriptions they are release 1.2's 24, 90, 107, 105
  and G4, whose reasons in `runs/20_bench_and_mutants.rst`, section 4, are readings, not proofs.
  None lies in the SRAM gates' enable logic. The testbench is locked in this release, so they
  cannot get a new top-level run (design review, P7).
- The SLVT share rose from 10.6% to 17.5% of cells at detailed placement (run 25), within the
  limit of 35%. Synthesis gives about 4,800 SLVT cells in both releases; the placement stages add
  4,799 in release 1.3 against 1,083 in release 1.2, most of them INVxp33, INVx1 and FAx1. Which
  placement step adds them was not traced.
- The two barred spares were found from the router's own report on base 1.3; no rule keeps a change
  off the other AO22x1 spares, which routed clean here.
- The drop at the specification's SRAM load comes from sign-off's power and drop checks alone on the
  copy, not from a whole sign-off.
- The items still open from earlier releases, listed at the end of the release 1.2 notes below.

### Release 1.2

A clean clone of commit 4f4fcb4 (tag `v1.2`) ran
`make -j3 signoff` with the release bars (run 21): it built base 1.1, eco1 and eco2 from the RTL and
the patches to GDS and views, ran the project's own checks of each revision and the whole sign-off
of each, and each ended in SIGNOFF PASS with every figure within the record of its day, whose
limits had no power goal (95.62 mW on the workload). The RTL and the base's
layout scripts are those of release 1.1, so the three layouts are byte for byte those of run 17.
Both late changes take spare cells alone: no cell is added, removed, moved or resized, the base
layers and every layer from V5 (eco1) or V6 (eco2) up are unchanged, and only the touched nets are
routed again. RTL freeze is at commit 2b47110; the fit's assertion was split into two labelled ones
since, with the same netlist.

Release 1.2 changes the testbench, the late-change stage and the checks, and records where the power
recovery starts (design review, section 7):

- The testbench takes every random draw in a statement of its own, so that Verilator and the
  four-state simulator build the same occasions, and the `window` run, which failed in the
  four-state simulator on that account, passes in both. `make bench-4state` runs every run in the
  four-state simulator from unknown register contents (H1, run 20).
- The `backpressure` run holds a result beat across two rounds, so that a round start that ignored
  the waiting beat loses a result at the ports (H2, run 20).
- `make lint` runs in continuous integration with three waivers, each with its reason
  (`lint/waivers.vlt`), and fails on any other warning (H3).
- The `core_reset` run ends with an occasion of one sample beat, which catches two survivors of a
  third mutant draw. Two survivors of the second draw are proved equal to the design
  (`make mutant-proofs`), and the others stay listed below (H4, run 20).
- The late-change stage times each change at SS and FF and repairs a miss in metal alone, by moving
  cone cells to nearer free spares or taking spare buffers. A deliberate case went from -87.3 ps to
  +51.6 ps of setup in one pass (`make eco-repair-case`, run 19). Both real changes met timing before
  repair and are unchanged (H5).
- Run 18 splits base 1.1's power on the workload by unit, SRAM and buffer class, with each SRAM's
  enable share and the workload's phases (`make power-breakdown`, H6). The testbench is held
  unchanged from this release on, for the power recovery that follows.

Still open in release 1.3, from release 1.2 and before:

- The abstract states the L through an OVERLAP layer that a supplementary LEF declares. The flow's
  router reads it, OpenROAD 26Q2 does not (integration notes, section 8), so an integrator on such a
  reader needs a placement blockage of its own over the L.
- With the second mutant draw (`--seed 2`) the bench catches 22 of 30 mutants of all logic, below the
  bar of 85%. Fourteen survivors of the three draws are neither caught nor proved: 24, 90, 105 and
  107 of the default draw and the fit's idle term (design review, G4), 2, 4, 8, 10, 21, 27 and 98 of
  the second, and 9 and 21 of the third. Their proofs gave no answer within 19 to 24 minutes, but for two
  that differ only at an SRAM pin: 98 at a twiddle SRAM's write data while writes are off, and 9 of
  the third draw at lane 4's table enable while the table is idle.
  Each has a reason by reading in `runs/20_bench_and_mutants.rst`, section 4, which is not a proof.
  In run 21 eco1's control draw held the fit's idle term in place of a caught mutant, so it gave 16
  of 20 against 17 on the base and eco2, above the bar of 70%.
- The direct proof of a changed netlist against its patched RTL ends with no answer, so each change
  is proved in two steps (`tools/README.rst`, section 6).
- The repair's long-wire rule has not improved a path in any trial: on the case, with cell moves
  turned off, its buffer added more delay than the wire it split (run 19, section 4). Neither real
  change needed it.
- Figures that touch the SRAMs (their timing paths, power and the IR drop) rest on typical-only
  views and are estimates. The decap's leakage comes from a SPICE model, since the kit has no
  Liberty for decap. DRC ran on the sample of windows that sign-off draws.

Release 1.3's targets at 1.0 GHz are below. Each figure names the run that measured it. Run 25 is
release 1.3's sign-off of commit f9a49a4 from a clean clone, on layouts built in that run; runs 22
and 24 signed off the same scripts' layouts before it. Release 1.2's figures are in
`runs/21_release_1_2.rst`.

| Target | Limit | base | eco1 | eco2 |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 1.0 ns | +28.1 ps (run 25) | +14.1 ps (run 25) | +13.9 ps (run 25) |
| Hold at FF, 10 ps uncertainty | 0 ps | +8.2 ps (run 25) | +8.2 ps (run 25) | +8.2 ps (run 25) |
| Scan shift mode, 100 MHz | 10 ns | +608.9 / +8.2 ps (run 25) | +608.9 / +8.2 ps (run 25) | +608.9 / +8.2 ps (run 25) |
| Occasion of 32 candidates | 450,000 cycles | 215,946 (run 25) | 215,946 (run 25) | 215,946 (run 25) |
| Cells | about 50,000 | 48,373 synthesized, 62,135 placed with 1,653 spares (run 25) | 62,135 placed (run 25) | 62,135 placed (run 25) |
| Late change size | under 150 gates, a few flops, 300 instances | | 136 spare gates, 0 flops, 0 added or moved (run 24, `make eco1-compare`) | 106 spare gates, 0 flops, 0 added or moved (run 24, `make eco2-compare`) |
| Nets routed again | the touched nets alone | | 239 of 239 (run 25) | 158 of 158 (run 25) |
| Spares | about 2% of cells, within about 20 um of every cell | 1,411 gates, 160 flops, 82 ties, 229.5 um2, 1.12 uW at TT, farthest cell 20.3 um (`make spare-list` on run 22's layout) | 136 taken, within 4.2 um of the cone's registers | 106 taken, within 3.9 um |
| Decap | half of each free gap | 45.7% of the free row area, 151.4 pF, 0.66 uW at TT (`make spare-list` on run 22's layout) | unchanged | unchanged |
| Lanes | 3 to 6 | 6 (`runs/synthesis_lanes.rst`) | 6 | 6 |
| SLVT share | at most 35% of cells | 17.5% of 55,265 cells at detailed placement (`make slvt-share`, run 25; 10.6% in release 1.2) | no cell added | no cell added |
| Outline, starting utilization 46% | die area at most 60,845 um2 | 60,844.7 um2 (run 25) | frozen | frozen |
| Static IR drop per rail | 3% | 2.35% (run 25) | 2.35% (run 25) | 2.35% (run 25) |
| Signals on M1 to M7, power on M8 and M9 | layers | met (run 25) | met (run 25) | met (run 25) |
| Port skew at SS, clock skew, clock-pin slew | 50 ps port skew, 60 ps slew | 19.6, 39.6, 38.2 ps (run 25) | 19.6, 39.6, 38.2 ps (run 25) | 19.4, 39.5, 38.2 ps (run 25) |
| Power at TT on the workload | goal of at most 66 mW | 62.02 mW (run 25; 95.62 mW in release 1.2) | 62.02 mW (run 25) | 62.02 mW (run 25) |
| Drop with every SRAM gate open | 3% per rail | 2.69% VDD, 2.01% VSS at 92.26 mW (run 23, on a copy) | | |
| DRC, LVS | no marker | 0, pass (run 25) | 0, pass (run 25) | 0, pass (run 25) |
| Lines, branches, mutants, control mutants | sign-off bars | 99.6%, 99.6%, 29/30, 17/20 (run 25) | 99.6%, 99.6%, 29/30, 17/20 (run 25) | 99.6%, 99.6%, 29/30, 17/20 (run 25) |
| Whole sign-off | SIGNOFF PASS | PASS (run 25 `--release`) | PASS (run 24 `--record`, run 25) | PASS (run 24 `--record`, run 25) |

Release 1.0's figures are in `runs/12_release.rst` and run 14 sets them beside base 1.1's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | Bit-exact reference model used by the testbench |
| `tb/` | Top-level testbench, its drivers and unit benches (`tb/unit/`) |
| `sim/` | Simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout scripts, one a stage, and their settings |
| `eco/` | The late changes: patches of the documents, model, RTL and bench, and each change's logic cone |
| `lint/` | Lint waivers of the RTL, each with its reason |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | Sign-off configuration and the locked limits |
| `scripts/` | Generators of constant tables and the floorplan check |
| `doc/` | Specification, interface, integration notes and design review |
| `tests/cases/` | Test inputs that the project writes |
| `runs/` | Table and records of the layout runs |

## Building and testing

The project needs the machine's installed tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the RTL lint, sign-off's lock, design, bench, mutant and coverage checks, the design and bench checks of
each late change on its patched RTL, synthesis, the layout flow through detailed placement, the
floorplan check, the equivalence proof of the placed netlist, the early sign-off on the placed DEF,
the scan flush of every chain, the SLVT share check, every testbench run in the four-state
simulator (`make bench-4state`), the lint of the testbench (`make bench-lint`) and the proofs of the mutants listed as proved (`make
mutant-proofs`). `make signoff` rebuilds the base to GDS and
views, then each late change on the previous revision's database (`make eco1`, `make eco2`), runs the
project's checks of each revision (`make ecoN-checks`, `make base-handoff-check`) and the whole
sign-off of each. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and
`--release` applies the release bars and compares the figures with that record; sign-off takes one
of the two at a time. Other targets are `make synth`, `make place`, `make final gds views`, `make
views-REVISION`, `make equivalence`, `make early`, `make bench` and `make xcheck`.

A whole sign-off of one revision takes 30 to 60 minutes at four jobs, and the release run of all
three took 83 minutes from an empty build folder (run 17), 97 with other work on the host (run 21)
and 100 for release 1.3 (run 25) and 101 for release 1.4 (run 30). `make signoff` runs at most two at once (`SIGNOFF_SLOTS`), whatever `-j` says: the
host's used memory peaked at 17.3 GB with one sign-off running and 30.8 GB with two, so a host of
48 GB is enough at any `-j` and three at once are not. `make path-report` sets one timing path of the base beside the same path of another build (`PATH_DATABASE`, `PATH_SPEF`).
For a new clock grade, `make slvt-by-stage` gives the threshold-voltage flavours that each layout
stage adds, `make hold-buffers` the hold buffers by endpoint class with their setup slack at the
constraints' period (on this or another release's database), and `make slack-by-unit` the worst
setup path of each unit and class from sign-off's timer. `make drop-assumption` gives the drop with
every SRAM gate held open on a copy of the base. `make spare-list` writes the spare list of the
integration notes and `make decap-cells` the decap table.

Make `build/` a link to a folder under `/var/cache` before the first build.
