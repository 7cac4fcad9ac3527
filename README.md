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

| Revision | Change | Start | Run |
|---|---|---|---|
| base | none | RTL | `runs/09_clean_rebuild.rst` |
| eco1 | candidates with the priority flag start first | base's final database | `runs/10_eco1.rst` |
| eco2 | the combine rounds to nearest and saturates | eco1's final database | `runs/11_eco2.rst` |

## Status

All three revisions are signed off: whole `signoff` runs of the base (run 9, a clean rebuild of
commit 4b8e91b), eco1 (run 10) and eco2 (run 11) each ended in SIGNOFF PASS at the locked limits,
with the outline goal, and the project's own checks pass on each (scan flush of all 17 chains,
SLVT share, floorplan targets, four-state reset check, the late changes' size, macro and grid check,
equivalence of each changed netlist, and the hand-off checks of each revision's views). A base run
with `--release` also ended in SIGNOFF PASS (29 checks) on the layout of run 9. The figures of runs
10 and 11 come from the layouts that commit 9c5f59a's flow builds. RTL freeze is at commit 2b47110,
and the late changes stand as patches in `eco/`.

Still open:

- Release 1.0 is not yet made: the single `make signoff` from a clean checkout at the release commit,
  with `--release` on all three configurations, was started and stopped before it ended, and the
  release run of eco1 and eco2 has not run.
- The abstract states the L through an OVERLAP layer that a supplementary LEF declares. The flow's
  router reads it, OpenROAD 26Q2 does not (integration notes, section 8), so an integrator on such a
  reader needs a placement blockage of its own over the L.
- Four mutants survive in every revision that no test at the ports can catch, though the mutant bars
  are met: a stuck bit on the hold path of lane 5's table read register, `dump_stream` loaded one
  cycle early in lanes 4 and 5 (the same slot either way), and the split-due term of the round-start
  rule, which cannot matter at 3 to 6 lanes. With another mutant draw (`--seed 2`) the bench catches
  21 of 30, with the same survivors in the base.
- The direct proof of a changed netlist against its patched RTL ends with no answer, so each change
  is proved in two steps (`tools/README.rst`, section 6).
- Figures that touch the SRAMs (their timing paths, power and the IR drop) rest on typical-only
  views and are estimates. DRC ran on the sample of windows that sign-off draws.

The targets below are the specification's. Each figure names the sign-off run that measured it.

| Target | Limit | base | eco1 | eco2 |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 1.0 ns | +40.0 ps (run 9) | +40.0 ps (run 10) | +40.0 ps (run 11) |
| Hold at FF, 10 ps uncertainty | 0 ps | +5.2 ps (run 9) | +5.2 ps (run 10) | +5.2 ps (run 11) |
| Scan shift mode, 100 MHz | 10 ns | +610.7 / +5.2 ps (run 9) | +610.7 / +5.2 ps (run 10) | +610.7 / +5.2 ps (run 11) |
| Occasion of 32 candidates | 450,000 cycles | 215,946 (run 9) | 215,946 (run 10) | 215,946 (run 11) |
| Cells | about 50,000 | 48,086 synthesized, 59,558 placed (run 9) | 59,691 placed (run 10) | 59,770 placed (run 11) |
| Late change size | under 150 gates, 300 instances added or moved | | 133 added, 0 moved (run 10) | 79 added, 0 moved (run 11) |
| Lanes | 3 to 6 | 6 (`runs/synthesis_lanes.rst`) | 6 | 6 |
| SLVT share | at most 35% of cells | 8.7% (`make slvt-share`, run 9) | no SLVT cell added | no SLVT cell added |
| Outline, starting utilization 46% | die area at most 60,845 um2 | 60,844.7 um2 (run 9), 45.8% over the L | frozen | frozen |
| Static IR drop per rail | 3% | 2.67% (run 9) | 2.67% (run 10) | 2.67% (run 11) |
| Signals on M1 to M7, power on M8 and M9 | layers | met (run 9) | met (run 10) | met (run 11) |
| Clock skew, clock-pin slew | 5% or 30 ps, 60 ps | 39.3 ps, 17.5 ps at the ports (run 9) | 39.3 ps (run 10) | 39.3 ps (run 11) |
| Power at TT on the workload | estimate | 95.2 mW (run 9) | 95.2 mW (run 10) | 95.2 mW (run 11) |
| DRC, LVS | no marker | 0, pass (run 9) | 0, pass (run 10) | 0, pass (run 11) |
| Lines, branches, mutants, control mutants | sign-off bars | 99.6%, 99.4%, 29/30, 17/20 (run 9) | 99.6%, 99.4%, 29/30, 17/20 (run 10) | 99.6%, 99.5%, 29/30, 17/20 (run 11) |
| Whole sign-off | SIGNOFF PASS | PASS (run 9; `--release` PASS on the same layout) | PASS (run 10) | PASS (run 11) |

Run 9 is commit 4b8e91b's clean rebuild, and runs 10 and 11 ran on the layouts that commit 9c5f59a's
flow builds. The base's layout has not changed since commit 2b47110.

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
sign-off of each (`SIGNOFF_FLAGS=--record` or `--release`). Other targets are `make synth`, `make
place`, `make final gds views`, `make views-REVISION`, `make equivalence`, `make early`, `make bench`
and `make xcheck`.

Make `build/` a link to a folder under `/var/cache` before the first build.
