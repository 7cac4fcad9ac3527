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

The picture shows the routed base design of releases 1.6 and 1.7, drawn by the layout flow's `flow/draw.tcl`
in run 36: 16 bank SRAMs in pairs along the north and south edges, six lanes with their tables in
the middle, the back end in the east arm, and the notch for the coarse detector in the north-east.
Spare cells stand in 80 clusters over the L and in two banks beside the scheduler and the combine,
and decap fills half of every free gap. Each SRAM's clock gate, feed buffer and trim buffers are
too small to see at this scale. The two later revisions differ from it on M1 to M5 only, and look
the same at this scale.

## Revisions

Three revisions ship. The late changes are taken after netlist freeze as patches in `eco/` and as a
layout stage on the routed database of the revision before. Since release 1.1 each change is made
in metal alone, on spare cells that the base carries, so the base layers can be released before
either change is approved (Elster-PRACH specification, sections 6.5 and 9, and integration notes,
sections 9 and 10).

| Revision | Change | Start | Runs |
|---|---|---|---|
| base | none | RTL | 36, release run 40 |
| eco1 | candidates with the priority flag start first, each in the round that takes its first zoom job, on 136 spares | base's final database | 39, release run 40 |
| eco2 | the combine rounds to nearest and saturates, on 107 spares | eco1's final database | 39, release run 40 |

## Release 1.7

Release 1.7 mends the first late change and completes the interface, specification and
integration notes. The base design, its RTL (frozen at ac53c20), layout and sign-off are release
1.6's. What each release changed, its figures and how to build it from its commit are given in the
[Elster-PRACH release notes](doc/release_notes.rst).

Closed in release 1.7:

- In eco1 a candidate starts in the round that takes its first zoom job. Before, where the current
  candidate took its last zoom job in the round's last lane, the next one was marked started in
  that round, and a flagged candidate stored while it ran was issued one candidate late. The
  priority run's case "flagged before a lane 0 start" fails on the old RTL and passes (run 39).
- Both late changes were made again on base 1.6's spares in metal only: eco1 on 136 spares, with a
  second cone of 6 cells in front of the round layout's cursor, and eco2 on 107. Each is proved
  equivalent to its patched RTL and signed off with `--record` (run 39).
- The interface, specification and integration notes now give the empty closing beat after the
  32nd candidate, lanes without a job, the slope's reference point, the `ROOT` value for a root of
  TS 38.211, how long the crossing stays busy, the snapshot after a `SNAP_SEL` write and its reads,
  the layout time before a round starts and when a clock may stop.

Release 1.7 is the current release, commit 14c9f3e (`git checkout 14c9f3e`). A clean clone of that
commit ran `make -j3 signoff SIGNOFF_FLAGS=--release` in 107 minutes (run 40), and base, eco1 and
eco2 each ended in SIGNOFF PASS, on layouts byte for byte those of run 39, where eco1 and eco2 were
signed off with `--record` at commit 03ae241 on base 1.6 as signed off in run 36.

After the release commit the specification, section 3, gives the layout time of a round of J
jobs as J + 8 cycles, where release 1.7 gave LANES + 8 for every round; the change is in the
documents and the late changes' document patches alone, so the RTL, layouts and sign-off figures
are those of release 1.7.

The late changes of release 1.6 build from its commit 34d02e8. Every script and patch that they
used is still used by those of release 1.7.

The table gives release 1.7's targets against its figures and base 1.5's, each with the run and
commit that measured it. The base's figures are release 1.6's.

| Target | Limit | base | eco1 | eco2 | Base 1.5 | Run and commit |
|---|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 0.909 ns | +31.6 ps | +31.6 ps | +31.9 ps | +33.6 ps | 36 at 387a8a4, 39 at 03ae241 |
| Hold at FF and SS, 10 ps uncertainty | 0 ps | +2.1 / +17.9 ps | +2.1 / +17.9 ps | +2.1 / +17.4 ps | +5.7 / +20.3 ps | 36 at 387a8a4, 39 at 03ae241 |
| Scan shift mode, 100 MHz, setup and hold | 10 ns | +574.8 / +2.1 ps | +574.8 / +2.1 ps | +574.8 / +2.1 ps | +565.9 / +5.7 ps | 36 at 387a8a4, 39 at 03ae241 |
| Power at TT on the workload | at most 72 mW, and not above base 1.4's 67.13 mW | 67.04 mW | 67.04 mW | 67.05 mW | 67.34 mW | 36 at 387a8a4, 39 at 03ae241 |
| Clock power, sign-off | below base 1.5's | 5.19 mW | 5.19 mW | 5.19 mW | 5.41 mW | 36 at 387a8a4, 39 at 03ae241 |
| Wire length | within 1% of base 1.5's | 674,246 um | 675,811 um | 676,796 um | 674,223 um | 36 at 387a8a4, 39 at 03ae241 |
| Port skew, clock skew, clock-pin slew | 45.5 ps port skew, 60 ps slew | 28.2, 51.4, 47.6 ps | 28.2, 51.3, 47.6 ps | 28.1, 51.0, 47.6 ps | 36.6, 99.0, 47.1 ps | 36 at 387a8a4, 39 at 03ae241 |
| Static IR drop, workload, worst rail | 3% | 1.89% | 1.89% | 1.89% | 1.68% | 36 at 387a8a4, 39 at 03ae241 |
| Occasion of 32 candidates | 450,000 cycles | 215,946 | 215,946 | 215,946 | 215,946 | 36 at 387a8a4, 39 at 03ae241 |
| Lines, branches, mutants, control mutants | sign-off bars | 99.62%, 99.58%, 29/30, 17/20 | 99.63%, 99.59%, 29/30, 17/20 | 99.63%, 99.59%, 29/30, 17/20 | 99.62%, 99.58%, 29/30, 17/20 | 36 at 387a8a4, 39 at 03ae241 |
| Cells, synthesized and placed | about 50,000 | 50,356 and 59,275 | 50,261 and 59,275 | 50,242 and 59,275 | 50,356 and 59,935 | 36 at 387a8a4, 39 at 03ae241 |
| DRC markers | none | 0 | 0 | 0 | 0 | 36 at 387a8a4, 39 at 03ae241 |
| Hold buffers | at most base 1.5's | 541 | base's | base's | 1,134 | 35 and 36 at 387a8a4 (`make hold-buffers`) |
| Register-data and logic hold buffers | at most base 1.5's | 194 | base's | base's | 737 | 35 and 36 at 387a8a4 (`make hold-leaf-pairs`) |
| Hold and repair area, with lockup, planned-latency and trim cells | at most base 1.5's | 536.49 um2 (-10.0%) | base's | base's | 595.96 um2 | 35 and 36 at 387a8a4 (`make cell-count`) |
| Clock power, project's count by group | below base 1.5's in total | 5.19 mW | | | 5.41 mW | 35 and 36 at 387a8a4 (`make clock-power`) |
| Group insertion at FF and SS, group skew | 165-200 and 280-315 ps, skew 45 and 55 ps | 170.4-193.8 and 283.9-307.4 ps, skew 42.7 and 53.7 ps | | | 167.3-215.1 and 286.9-341.2 ps, skew 73.4 and 104.7 ps | 35 and 36 at 387a8a4 (`make clock-groups`) |
| Unshared delay of exchanging groups at FF | at most 175 ps | 147.9-169.3 ps | | | 152.9-182.7 ps | 35 and 36 at 387a8a4 |
| Port registers against the mean at FF and SS | at most 35.5 ps | 16.0 and 17.4 ps | | | 18.1 and 18.9 ps | 35 and 36 at 387a8a4 |
| SRAM offset against its floor, FF / SS | floor to +10 / +20 ps, no hold buffer at its inputs | 10 of 28 rows within +10 at FF, none within +20 at SS, 134 buffers | | | none within, 134 buffers | 35 and 36 at 387a8a4, missed |
| Late change's path on the flow's extraction | at least 20 ps |  | +32.3 ps setup, +40.8 ps hold | +39.2 ps setup, +50.4 ps hold | +33.4, +64.4 and +27.9, +50.2 ps | 39 at 03ae241 |
| Spares taken, nets routed again | metal only, touched nets alone |  | 136, 249 | 107, 159 | 130, 233 and 107, 159 | 39 at 03ae241 |
| Drop with every SRAM gate open | 3% per rail | 1.75% VDD, 1.93% VSS at 100.50 mW, on a copy | | | 1.84%, 1.62% | 37 at 387a8a4 |
| SLVT share, starting utilization | at most 35%, at most 46.5% | 11.1%, 46.3% | no cell added | no cell added | 11.1%, 46.3% | 36 at 387a8a4 |
| Whole sign-off | SIGNOFF PASS | PASS (run 36 `--record`, run 40 `--release`) | PASS (run 39 `--record`, run 40 `--release`) | PASS (run 39 `--record`, run 40 `--release`) | PASS (runs 32 to 34) | 36 at 387a8a4, 39 at 03ae241, 40 at 14c9f3e |

Open in release 1.7:

- Sign-off's proof of a changed layout against its resynthesized RTL holds only while synthesis of
  the patched RTL keeps the base's build of the multipliers. Written as an if/else, the same mend
  of eco1 made synthesis draw every product anew, and 568 product registers stayed undecided, so
  the hand-over is written as two assignments (run 39). A later change to any patch can meet the
  same.
- Eco1's changed path, the priority cone's own (`entry_valid[0]` into `plan_cand[16]`), keeps
  32.3 ps against the 20 ps asked, 3.0 ps less than in release 1.6. The cause was not traced.
- The trunk is the tree builder's. Three trunks built for the plan, two by hand with a tap for each
  region and one from the builder with its taps and group roots held as gates, all lost on hold,
  setup or both against the builder's own tree (run 35), so base 1.6 has no taps to match. The
  exchanging groups part at the third net below the pin, with up to 169.3 ps of unshared delay at
  FF against the plan's limit of 175 ps.
- Each unit's clock gate stands where the builder put it, three to five nets below the pin, with
  94.8 to 141.2 ps of unshared delay between the unit's free-running and gated registers. It was
  not moved under the branch of its unit's free-running registers.
- Ten of the 16 banks lie within 10 ps of their hold floor at FF. The tables lie 0.6 to 5.7 ps
  above that band, and no SRAM lies within 20 ps of its floor at SS, where the feeders' delays
  grow and the SRAMs' hold does not (specification, section 5.4).
- The global-route repair still adds 134 hold buffers at SRAM inputs, where its 5 ps of margin
  meets the slack that the trims leave. Aims of 5, 10 and 12 ps left 521, 215 and 134 (run 35).
- Items of earlier releases that still stand are listed in the release notes, section 7.2: the
  mutant survivors 24, 90, 105 and 107, the OVERLAP layer of the abstract, the inconclusive direct
  proof of a changed netlist, the long-wire repair rule, the SRAM estimates, sampled DRC and the two
  barred spares, and the grid's drop map.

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
and 100 for release 1.3 (run 25), 101 for release 1.4 (run 30), 86 for release 1.5 (run 34),
97 for release 1.6 (run 38) and 107 for release 1.7 (run 40). `make signoff` runs at most two at once (`SIGNOFF_SLOTS`), whatever `-j` says: the
host's used memory peaked at 17.3 GB with one sign-off running and 30.8 GB with two, so a host of
48 GB is enough at any `-j` and three at once are not. `make path-report` sets one timing path of the base beside the same path of another build (`PATH_DATABASE`, `PATH_SPEF`).
For a new clock grade, `make slvt-by-stage` gives the threshold-voltage flavours that each layout
stage adds, `make hold-buffers` the hold buffers by endpoint class with their setup slack at the
constraints' period (on this or another release's database), and `make slack-by-unit` the worst
setup path of each unit and class from sign-off's timer. `make drop-assumption` gives the drop with
every SRAM gate held open on a copy of the base. `make cell-count` splits the cells that layout
added by class, stage and net class with their area, with the routed and scan wire and the chain
hops across clock leaves, and `make hold-leaf-pairs` traces the register-data and logic hold
buffers to their launch and capture leaves. `make clock-groups` reports each clock group's
insertion delay and skew, the unshared delay of exchanging groups, each SRAM's offset against its
floor and the port registers' offsets at FF and SS, and `make clock-power` the clock cells' power by
group from sign-off's power check. `make sram-gate-offset` gives the SRAM gates' offsets and the
worst paths at the SRAMs and their gates' enables at FF and SS, and `make sram-feeder-read` the
hold cost of a later clock on each unit's SRAM feeders. `make scan-flush-final` flushes every chain of the routed netlist,
which `make signoff` runs before sign-off. `make spare-list` writes the spare list of the
integration notes and `make decap-cells` the decap table.

Make `build/` a link to a folder under `/var/cache` before the first build.
