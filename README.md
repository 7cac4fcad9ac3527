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

The picture shows the routed base design of release 1.5, drawn by the layout flow's `flow/draw.tcl`
in run 32: 16 bank SRAMs in pairs along the north and south edges, six lanes with their tables in
the middle, the back end in the east arm, and the notch for the coarse detector in the north-east.
Spare cells stand in 80 clusters over the L and in two banks beside the scheduler and the combine,
and decap fills half of every free gap. Each SRAM's clock gate stands beside the register leaf that
it serves and is too small to see at this scale. The two later revisions differ from it on M1 to
M5 only, and look the same at this scale.

## Revisions

Three revisions ship. The late changes are taken after netlist freeze as patches in `eco/` and as a
layout stage on the routed database of the revision before. Since release 1.1 each change is made
in metal alone, on spare cells that the base carries, so the base layers can be released before
either change is approved (Elster-PRACH specification, sections 6.5 and 9, and integration notes,
sections 9 and 10).

| Revision | Change | Start | Runs |
|---|---|---|---|
| base | none | RTL | 32, release run 34 |
| eco1 | candidates with the priority flag start first, on 130 spares | base's final database | 33, release run 34 |
| eco2 | the combine rounds to nearest and saturates, on 107 spares | eco1's final database | 33, release run 34 |

## Release 1.5

Release 1.5 takes back the hold and repair cells that layout added at the 1.1 GHz grade, with the
RTL (frozen at ac53c20), function, ports, schedule, die, macros and pins, grid, spares, decap and
locked limits of release 1.4. What each release changed, its figures and how to build it from its
tag are given in the [Elster-PRACH release notes](doc/release_notes.rst).

Closed in release 1.5:

- Base 1.4's layout-added cells are counted by class, pass and net class with their area
  (`make cell-count`, `make hold-buffers`, run 31), and each class's cause is read from its paths.
- The scan chains are ordered again once the clock tree stands, each leaf's flops together and the
  leaves in location order, before the spare flops are held. Hops across leaves fall from 4,163 to
  537, scan wire from 189,892 um to 123,615 um, and scan hold buffers from 3,458 to 259. A hop
  that one hold cell cannot cover takes a lockup latch on its launching leaf (64 latches), and the
  scan flush passes on the routed netlist as well as on the placed one (run 32).
- The SRAM gates hang two tree levels up, and the pairs' and ring node's SRAM feeders take a
  planned later clock, stated at FF and SS in the specification, section 5.3. SRAM-input hold
  buffers fall from 958 to 134 (run 32).
- Strings of hold cells become one hold cell, and hold is repaired with no margin after the tree
  and 5 ps on the global routes. Hold buffers fall from 5,338 to 1,134, and hold and repair area by
  29.3% (run 32).
- Both late changes were made again on base 1.5's spares in metal only, with at least 20 ps on each
  changed path and no repair (run 33).
- The shift mode takes the core period from the grade's one setting, and the hand-off constraint
  check removes each clock's traced common offset and holds every port within 2.0 ps (run 31,
  section 5).

Release 1.5 is the current release, the tag `v1.5` on commit 5b6a559. A clean clone of that commit
ran `make -j3 signoff SIGNOFF_FLAGS=--release` in 86 minutes (run 34), and base, eco1 and eco2 each
ended in SIGNOFF PASS, on layouts byte for byte those that were signed off with `--record` at
commit 434161f (runs 32 and 33).

The table gives release 1.5's targets against its figures and base 1.4's, each with the run and
commit that measured it. Sign-off's figures of run 34 equal those of runs 32 and 33.

| Target | Limit | base | eco1 | eco2 | Base 1.4 | Run and commit |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 0.909 ns | +33.6 ps | +32.6 ps | +32.1 ps | +20.8 ps | 32 and 33 at 434161f |
| Hold at FF, 10 ps uncertainty | 0 ps | +5.7 ps | +5.7 ps | +5.7 ps | +8.0 ps | 32 and 33 at 434161f |
| Scan shift mode, 100 MHz, setup and hold | 10 ns | +565.9 / +5.7 ps | +565.9 / +5.7 ps | +565.9 / +5.7 ps | +573.6 / +8.0 ps | 32 and 33 at 434161f |
| Power at TT on the workload | at most 72 mW, and not above base 1.4's | 67.34 mW | 67.34 mW | 67.35 mW | 67.13 mW | 32 and 33 at 434161f, missed by 0.21 mW (run 32, section 6) |
| Wire length | not above base 1.4's | 674,223 um | 675,591 um | 676,578 um | 705,058 um | 32 and 33 at 434161f |
| Port skew at FF, clock skew, clock-pin slew | 45.5 ps port skew, 60 ps slew | 36.6, 99.0, 47.1 ps | 36.6, 98.9, 47.1 ps | 36.5, 98.6, 47.1 ps | 21.0, 35.3, 46.3 ps | 32 and 33 at 434161f |
| Static IR drop, workload, worst rail | 3% | 1.68% | 1.68% | 1.68% | 1.59% | 32 and 33 at 434161f |
| Occasion of 32 candidates | 450,000 cycles | 215,946 | 215,946 | 215,946 | 215,946 | 32 and 33 at 434161f |
| Lines, branches, mutants, control mutants | sign-off bars | 99.62%, 99.58%, 29/30, 17/20 | 99.63%, 99.59%, 29/30, 17/20 | 99.63%, 99.59%, 29/30, 17/20 | 99.62%, 99.58%, 29/30, 17/20 | 32 and 33 at 434161f |
| Cells, synthesized and placed | about 50,000 | 50,356 and 59,935 | 49,973 and 59,935 | 50,145 and 59,935 | 50,356 and 64,126 | 32 and 33 at 434161f |
| DRC markers | none | 0 | 0 | 0 | 0 | 32 and 33 at 434161f |
| Hold and repair cells, area, with lockup latches and planned-latency cells | at least 25% below base 1.4's | 595.96 um2 (-29.3%) | base's cells | base's cells | 843.32 um2 | 31 and 32 at 434161f (`make cell-count`) |
| Hold buffers | at most 1,500 | 1,134, with 64 lockup latches and 96 planned-latency cells | base's | base's | 5,338 | 31 and 32 at 434161f |
| Standard-cell area without spares, decap, taps and fill | below base 1.4's by the recovered area | 8,716.08 um2 (-247.43) | base's | base's | 8,963.51 um2 | 31 and 32 at 434161f |
| Late change's path on the flow's extraction | at least 20 ps | | +33.4 ps setup, +64.4 ps hold | +27.9 ps setup, +50.2 ps hold | +72.7, +43.8 ps | 33 at 434161f |
| Spares taken, nets routed again | metal only, touched nets alone | | 130, 233 | 107, 159 | 130, 233 and 107, 159 | 33 at 434161f |
| SLVT share | at most 35% | 11.1% | no cell added | no cell added | 11.1% | 32 at 434161f |
| Drop with every SRAM gate open | 3% per rail | 1.84% VDD, 1.62% VSS at 100.83 mW, on a copy | | | 1.70%, 1.65% | 33 at 434161f |
| Outline, starting utilization | die 60,845 um2, at most 46.5% | 60,844.7 um2, 46.3% | frozen | frozen | 46.3% | 32 at 434161f |
| Whole sign-off | SIGNOFF PASS | PASS (run 32 `--record`, run 34 `--release`) | PASS (run 33, run 34) | PASS (run 33, run 34) | PASS (run 30) | 32 and 33 at 434161f, 34 at 5b6a559 |

Open in release 1.5:

- Power on the workload is 67.34 mW, 0.21 mW above base 1.4's, against the target of no rise
  (still within the 72 mW goal). The 48 planned-latency leaves draw 0.48 mW of clock power. Three
  attempts missed (run 32, section 6); fewer, larger late leaves shared by each pair's registers
  were not tried.
- The SRAM gate offset is -67.6 to -7.1 ps at FF, not within a few picoseconds of the registers of
  its part of the tree, because the gate's tree level is the only setting (run 32, section 5).
- A read of the paths of trial G's 797 register-data and logic hold buffers found 436 on paths whose
  FF slack exceeds their delay and the 5 ps margin, to first order. No pass takes them out (run 31,
  section 6).
- The read of the hold cost of each feeder group ran in the functional mode alone.
- The worst setup paths at 0.909 ns are a lane's input-to-product path (+33.6 ps) and the fit's
  `res_tready` input (+34.1 ps) (`make slack-by-unit`, run 32).
- Items of earlier releases that still stand are listed in the release notes, section 7.2: the
  mutant survivors 24, 90, 105 and 107, the OVERLAP layer of the abstract, the inconclusive direct
  proof of a changed netlist, the long-wire repair rule, the SRAM estimates, sampled DRC and the two
  barred spares. The clock tree's launch leaves for the longest paths and the grid's drop map are
  also still as release 1.4 left them.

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
| `doc/` | Specification, interface, integration notes, design review and release notes |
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
and 100 for release 1.3 (run 25) and 101 for release 1.4 (run 30) and 86 for release 1.5 (run 34). `make signoff` runs at most two at once (`SIGNOFF_SLOTS`), whatever `-j` says: the
host's used memory peaked at 17.3 GB with one sign-off running and 30.8 GB with two, so a host of
48 GB is enough at any `-j` and three at once are not. `make path-report` sets one timing path of the base beside the same path of another build (`PATH_DATABASE`, `PATH_SPEF`).
For a new clock grade, `make slvt-by-stage` gives the threshold-voltage flavours that each layout
stage adds, `make hold-buffers` the hold buffers by endpoint class with their setup slack at the
constraints' period (on this or another release's database), and `make slack-by-unit` the worst
setup path of each unit and class from sign-off's timer. `make drop-assumption` gives the drop with
every SRAM gate held open on a copy of the base. `make cell-count` splits the cells that layout
added by class, stage and net class with their area, with the routed and scan wire and the chain
hops across clock leaves, and `make hold-leaf-pairs` traces the register-data and logic hold
buffers to their launch and capture leaves. `make sram-gate-offset` gives the SRAM gates' offsets
and the planned latencies at FF and SS, and `make sram-feeder-read` the hold cost of a later clock
on each unit's SRAM feeders. `make scan-flush-final` flushes every chain of the routed netlist,
which `make signoff` runs before sign-off. `make spare-list` writes the spare list of the
integration notes and `make decap-cells` the decap table.

Make `build/` a link to a folder under `/var/cache` before the first build.
