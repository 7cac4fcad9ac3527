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

The picture shows the routed base design: 16 bank SRAMs in pairs along the north and south edges,
six lanes with their tables in the middle, the back end in the east arm, and the notch for the
coarse detector in the north-east. The two later revisions add 133 and 79 cells beside the
scheduler and the combine, and look the same at this scale.

## Revisions

Three revisions ship. The late changes are taken after netlist freeze as patches in `eco/` and as a
layout stage on the routed database of the revision before, with macros, pins, outline, clock tree
and power grid frozen (Elster-PRACH specification, section 9, and integration notes, section 9).

| Revision | Change | Start | Runs |
|---|---|---|---|
| base | none | RTL | `runs/09_clean_rebuild.rst`, release `runs/12_release.rst`, `runs/13_bench_additions.rst` |
| eco1 | candidates with the priority flag start first | base's final database | `runs/10_eco1.rst`, release `runs/12_release.rst`, `runs/13_bench_additions.rst` |
| eco2 | the combine rounds to nearest and saturates | eco1's final database | `runs/11_eco2.rst`, release `runs/12_release.rst`, `runs/13_bench_additions.rst` |

Release 1.0 is the tag `v1.0` on commit 7709fd1, and ships all three revisions. Commit f6ce727 adds
three bench cases and changes no RTL, script or layout; it was signed off again in run 13
(`runs/13_bench_additions.rst`).

## Status

Release 1.0 is made and all three revisions are signed off. A clean clone of the release commit
7709fd1 ran `make signoff` with the release bars (run 12): it built the base, eco1 and eco2 from the
RTL and the patches to GDS and views, ran the project's own checks of each revision (scan flush of
all 17 chains, SLVT share, floorplan targets, four-state reset check, each late change's size, macro
and grid check, equivalence of each changed netlist, and the hand-off checks of each revision's
views) and the whole sign-off of each with `--release`. Each ended in SIGNOFF PASS at the locked
limits, with the outline goal and the late changes' goals, and each record check found every figure
equal to the one recorded in `runs/signoff.csv` by runs 9, 10 and 11. The layouts are byte for byte
those of runs 9 to 11. RTL freeze is at commit 2b47110, and the late changes stand as patches in
`eco/`.

After the release, a second mutant draw showed two gaps in the stimulus, and commit f6ce727 adds
three bench cases to existing runs (run 13). A clean `make signoff` of that commit with the release
bars again ended in SIGNOFF PASS for base, eco1 and eco2, on the same layouts and with every recorded
figure unchanged. The figures below are those of run 12 and hold for commit f6ce727 too, except where
run 13 differs in the mutant draw.

Still open:

- The abstract states the L through an OVERLAP layer that a supplementary LEF declares. The flow's
  router reads it, OpenROAD 26Q2 does not (integration notes, section 8), so an integrator on such a
  reader needs a placement blockage of its own over the L.
- Four mutants survive in every revision that no test at the ports can catch, though the mutant bars
  are met: a stuck bit on the hold path of lane 5's table read register, `dump_stream` loaded one
  cycle early in lanes 4 and 5 (the same slot either way), and the split-due term of the round-start
  rule, which cannot matter at 3 to 6 lanes. In run 13 the base's control draw held a fifth survivor,
  in the fit's load of `beat_root`, which is not yet traced in full (`runs/13_bench_additions.rst`,
  section 5).
- With a second mutant draw (`--seed 2`) the bench catches 22 of 30 mutants of all logic, below the bar
  of 85%, so that draw fails sign-off's mutant check. Three bench cases were added for it after release
  1.0 and catch the two survivors that showed gaps in the stimulus. The other eight change nothing that
  reaches a port, for reasons given in `runs/13_bench_additions.rst`, section 3, which rest on reading
  the RTL and on random and exhaustive counts, not on a proof.
- The direct proof of a changed netlist against its patched RTL ends with no answer, so each change
  is proved in two steps (`tools/README.rst`, section 6).
- Figures that touch the SRAMs (their timing paths, power and the IR drop) rest on typical-only
  views and are estimates. DRC ran on the sample of windows that sign-off draws.

The targets below are the specification's. Each figure names the sign-off run that measured it.

| Target | Limit | base | eco1 | eco2 |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 1.0 ns | +40.0 ps (run 12) | +40.0 ps (run 12) | +40.0 ps (run 12) |
| Hold at FF, 10 ps uncertainty | 0 ps | +5.2 ps (run 12) | +5.2 ps (run 12) | +5.2 ps (run 12) |
| Scan shift mode, 100 MHz | 10 ns | +610.7 / +5.2 ps (run 12) | +610.7 / +5.2 ps (run 12) | +610.7 / +5.2 ps (run 12) |
| Occasion of 32 candidates | 450,000 cycles | 215,946 (run 12) | 215,946 (run 12) | 215,946 (run 12) |
| Cells | about 50,000 | 48,086 synthesized, 59,558 placed (run 12) | 59,691 placed (run 12) | 59,770 placed (run 12) |
| Late change size | under 150 gates, 300 instances added or moved | | 133 added, 0 moved (run 12) | 79 added, 0 moved (run 12) |
| Lanes | 3 to 6 | 6 (`runs/synthesis_lanes.rst`) | 6 | 6 |
| SLVT share | at most 35% of cells | 8.7% (`make slvt-share`, run 12) | no SLVT cell added | no SLVT cell added |
| Outline, starting utilization 46% | die area at most 60,845 um2 | 60,844.7 um2 (run 12), 45.8% over the L | frozen | frozen |
| Static IR drop per rail | 3% | 2.67% (run 12) | 2.67% (run 12) | 2.67% (run 12) |
| Signals on M1 to M7, power on M8 and M9 | layers | met (run 12) | met (run 12) | met (run 12) |
| Clock skew, port skew, clock-pin slew | 5% or 30 ps, 60 ps slew | 39.3, 17.5, 45.2 ps (run 12) | 39.3, 17.6, 45.2 ps (run 12) | 39.3, 17.6, 45.2 ps (run 12) |
| Power at TT on the workload | estimate | 95.2 mW (run 12) | 95.2 mW (run 12) | 95.2 mW (run 12) |
| DRC, LVS | no marker | 0, pass (run 12) | 0, pass (run 12) | 0, pass (run 12) |
| Lines, branches, mutants, control mutants | sign-off bars | 99.6%, 99.4%, 29/30, 17/20 (run 12) | 99.6%, 99.4%, 29/30, 17/20 (run 12) | 99.6%, 99.5%, 29/30, 17/20 (run 12) |
| Whole sign-off | SIGNOFF PASS | PASS (run 12, `--release`) | PASS (run 12, `--release`) | PASS (run 12, `--release`) |

Run 12 is the release run of commit 7709fd1 (tag `v1.0`). Runs 9, 10 and 11 measured and recorded
the same figures on the same layouts, at commits 4b8e91b and 9c5f59a. The base's layout has not
changed since commit 2b47110.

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

It runs sign-off's lock, design, bench, mutant and coverage checks, the design and bench checks of
each late change on its patched RTL, synthesis, the layout flow through detailed placement, the
floorplan check, the equivalence proof of the placed netlist, the early sign-off on the placed DEF,
the scan flush of every chain and the SLVT share check. `make signoff` rebuilds the base to GDS and
views, then each late change on the previous revision's database (`make eco1`, `make eco2`), runs the
project's checks of each revision (`make ecoN-checks`, `make base-handoff-check`) and the whole
sign-off of each. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and
`--release` applies the release bars and compares the figures with that record; sign-off takes one
of the two at a time. Other targets are `make synth`, `make place`, `make final gds views`, `make
views-REVISION`, `make equivalence`, `make early`, `make bench` and `make xcheck`.

Make `build/` a link to a folder under `/var/cache` before the first build.
