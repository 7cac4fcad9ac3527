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
| base | none | RTL | 27, release run 30 |
| eco1 | candidates with the priority flag start first, on 130 spares | base's final database | 28, release run 30 |
| eco2 | the combine rounds to nearest and saturates, on 107 spares | eco1's final database | 28, release run 30 |

## Release 1.4

Release 1.4 is the current release, the 1.1 GHz grade, and is the tag `v1.4` on commit 27a76a7. A
clean clone of that commit ran `make -j3 signoff SIGNOFF_FLAGS=--release` (run 30). What each
release changed, its figures and how to build it from its tag are given in the
[Elster-PRACH release notes](doc/release_notes.rst).

Closed in release 1.4:

- The block meets clk at 0.909 ns at SS, 0.63 V, 100 C, with 30 ps and 10 ps of uncertainty and
  sign-off's 5% OCV, and holds every other target of release 1.3. Base, eco1 and eco2 each ended in
  SIGNOFF PASS with the power goal of 72 mW met (run 30).
- Both late changes, made again on base 1.4's spares in metal only, keep at least 20 ps on the
  changed path without repair (run 28).
- The drop with every SRAM gate held open is within 3% per rail at the grade (run 29).
- The growth of the SLVT share that release 1.3 left untraced comes from the timing-driven global
  placement's repair passes (run 26).

The table gives the specification's targets at the grade against the figures of release 1.4, each
with the run that measured it and the commit of that run. Base and eco1 were signed off with
`--record` at commit 90a5797 (runs 27 and 28), and run 30 signed off all three revisions at commit
27a76a7 with `--release`, on the same layouts. The late changes' layouts of run 28 were built at
commit 8b5c6fd, and run 29 took its copy of the base at the same commit.

| Target | Limit | base | eco1 | eco2 | Run and commit |
|---|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 0.909 ns | +20.8 ps | +20.8 ps | +20.8 ps | 30 at 27a76a7 |
| Hold at FF, 10 ps uncertainty | 0 ps | +8.0 ps | +8.0 ps | +7.9 ps | 30 at 27a76a7 |
| Scan shift mode, 100 MHz | 10 ns | +573.6 / +8.0 ps | +573.6 / +8.0 ps | +573.6 / +7.9 ps | 30 at 27a76a7 |
| Occasion of 32 candidates | 450,000 cycles | 215,946 | 215,946 | 215,946 | 30 at 27a76a7 |
| Cells | about 50,000 | 50,356 synthesized, 64,126 placed with 1,653 spares | 64,126 placed | 64,126 placed | 30 at 27a76a7 |
| Spares | about 2% of cells, within about 20 um of every cell | 1,411 gates, 160 flops, 82 ties, 229.5 um2, 1.12 uW at TT, farthest cell 19.8 um | 130 taken, within 2.7 um of the cone's registers | 107 taken, within 4.2 um | base from `make spare-list` at 785d5b3 on run 27's layout, eco1 and eco2 from 28 at 8b5c6fd |
| Decap | half of each free gap | 45.7% of the free row area, 150.0 pF, 0.65 uW at TT | unchanged | unchanged | `make spare-list` at 785d5b3 on run 27's layout |
| Late change size | under 150 gates, a few flops, 300 instances | | 130 spare gates, 0 flops, 0 added or moved | 107 spare gates, 0 flops, 0 added or moved | 28 at 8b5c6fd |
| Nets routed again | the touched nets alone | | 233 of 233 | 159 of 159 | 30 at 27a76a7 |
| Changed path on the flow's extraction | at least 20 ps | | +72.7 ps | +43.8 ps | 28 at 8b5c6fd |
| SLVT share | at most 35% of cells | 11.1% at detailed placement (`make slvt-share`) | no cell added | no cell added | 30 at 27a76a7 |
| Outline, starting utilization | die 60,845 um2, at most 46.5% | 60,844.7 um2, 46.3% | frozen | frozen | 30 at 27a76a7 |
| Static IR drop per rail, workload | 3% | 1.56% VDD, 1.59% VSS | 1.59% | 1.59% | 30 at 27a76a7 |
| Drop with every SRAM gate open | 3% per rail | 1.70% VDD, 1.65% VSS at 100.62 mW, on a copy | | | 29 at 8b5c6fd |
| Port skew at SS, clock skew, clock-pin slew | 50 ps port skew, 60 ps slew | 21.0, 35.3, 46.3 ps | 21.0, 35.3, 46.3 ps | 21.0, 35.1, 46.3 ps | 30 at 27a76a7 |
| Power at TT on the workload | goal of at most 72 mW | 67.13 mW | 67.13 mW | 67.14 mW | 30 at 27a76a7 |
| Wire length | | 705,058 um | 706,436 um | 707,457 um | 30 at 27a76a7 |
| Signals on M1 to M7, power on M8 and M9 | layers | met | met | met | 30 at 27a76a7 |
| DRC, LVS | no marker | 0, pass | 0, pass | 0, pass | 30 at 27a76a7 |
| Lines, branches, mutants, control mutants | sign-off bars | 99.6%, 99.6%, 29/30, 17/20 | 99.6%, 99.6%, 29/30, 17/20 | 99.6%, 99.6%, 29/30, 17/20 | 30 at 27a76a7 |
| Whole sign-off | SIGNOFF PASS | PASS (run 27 `--record`, run 30 `--release`) | PASS (run 28 `--record`, run 30) | PASS (run 30) | 27 and 28 at 90a5797, 30 at 27a76a7 |

Open in release 1.4:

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
  `tbl_rdata[6]` stuck at 1), 90 and 107 (`dump_load` inverted in lanes 5 and 4) and 105 (the
  scheduler's `split_due` term). Their reasons in run 20, section 4, are readings, not proofs, and
  the testbench is locked, so they cannot get a new top-level run (design review, P7).
- The two barred spares (scheduler spare 184 and combine spare 127) were found from the router's
  own report on base 1.3. No rule keeps a change off the other AO22x1 spares, which routed clean.
- The abstract states the L through an OVERLAP layer that a supplementary LEF declares. The flow's
  router reads it, OpenROAD 26Q2 does not (integration notes, section 8), so an integrator on such a
  reader needs a placement blockage of its own over the L.
- With the second mutant draw (`--seed 2`) the bench catches 22 of 30 mutants of all logic, below the
  bar of 85%. Fourteen survivors of the three draws are neither caught nor proved: 24, 90, 105 and
  107 of the default draw and the fit's idle term (design review, G4), 2, 4, 8, 10, 21, 27 and 98 of
  the second, and 9 and 21 of the third. Their proofs gave no answer within 19 to 24 minutes, but
  for two that differ only at an SRAM pin: 98 at a twiddle SRAM's write data while writes are off,
  and 9 of the third draw at lane 4's table enable while the table is idle. Each has a reason by
  reading in run 20, section 4, which is not a proof.
- The direct proof of a changed netlist against its patched RTL ends with no answer, so each change
  is proved in two steps (Elster-PRACH tool set-up, section 6).
- The repair's long-wire rule has not improved a path in any trial: on the case, with cell moves
  turned off, its buffer added more delay than the wire it split (run 19, section 4). Neither real
  change needed it.
- Figures that touch the SRAMs (their timing paths, power and the IR drop) rest on typical-only
  views and are estimates. The decap's leakage comes from a SPICE model, since the kit has no
  Liberty for decap. DRC ran on the sample of windows that sign-off draws.

## Release 1.5

Release 1.5 is in progress.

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
