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

The picture shows the routed design (layout of commit 2b47110): 16 bank SRAMs in pairs along the
north and south edges, six lanes with their tables in the middle, the back end in the east arm, and
the notch for the coarse detector in the north-east.

## Status

The base design is signed off: the whole `signoff` run on the layout of commit 2b47110 ended in
SIGNOFF PASS, with all 28 checks that apply to the block passed (run record
`runs/08_signoff_pass.rst`). The project's own checks (scan flush of all 17 chains, SLVT share,
floorplan targets, four-state reset check) pass on the same flow. RTL freeze is declared at commit
2b47110: from there an RTL change needs a reason from a report, a review or a failing test.

Still open:

- The two functional ECOs (priority-first issue, rounding and saturation in the combine) have not
  started, so neither revision is handed over yet.
- The hand-off LEF is the bounding box with the notch blocked on every layer, not an L, because LEF
  states an L only through an OVERLAP layer, which the kit's technology LEF lacks (project row
  `abstract_outline` in `signoff/pending`).
- Four mutants survive that no test at the ports can catch, though the mutant bars are met: a stuck
  bit on the hold path of lane 5's table read register (the register file samples it on the edge
  after each load), `dump_stream` loaded one cycle early in lanes 4 and 5 (the same slot either
  way), and the split-due term of the round-start rule, which cannot matter at 3 to 6 lanes.
- Figures that touch the SRAMs (their timing paths, power and the IR drop) rest on typical-only
  views and are estimates. DRC ran on the sample of windows that sign-off draws.

The targets below are the specification's, with the run that measured each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps uncertainty, 5% OCV | 1.0 ns | setup slack +40.0 ps | sign-off, run 8 |
| Hold at the fast corner, 10 ps uncertainty | 0 ps | +5.2 ps | sign-off, run 8 |
| Scan shift mode, 100 MHz | 10 ns | setup +610.7 ps, hold +5.2 ps | sign-off, run 8 |
| Occasion of 32 candidates | 450,000 cycles | 215,946 cycles | bench `+test=workload`, sign-off run 8 |
| Cells | about 50,000 | 48,086 synthesized (22 SRAMs); 59,558 placed with scan, clock tree and repair | sign-off, run 8 |
| Lanes | 3 to 6 | 6 (34,090 / 38,768 / 43,371 / 48,108 cells for 3 / 4 / 5 / 6) | `runs/synthesis_lanes.rst` |
| SLVT share | at most 35% of cells | 8.7% of the placed cells | `make slvt-share`, commit 2b47110 |
| Starting utilization over the L | 46% | 45.8% of 44,913 um2; die 348.84 by 174.42 um, notch 156.98 by 87.21 um | floorplan, commit 2b47110 |
| Static IR drop per rail | 3% | 2.67% (18.7 mV), feeds every 50 um on the M9 straps | sign-off, run 8 |
| Signals on M1 to M7, power on M8 and M9 | layers | met | sign-off routing, run 8 |
| Pins, macros, chains, keep-outs | floorplan targets | all checks pass | `make check-floorplan`, commit 2b47110 |
| Clock skew and clock-pin slew | 5% or 30 ps, 60 ps | 39.3 ps skew, 17.5 ps at the port registers, 45.2 ps slew | sign-off, run 8 |
| Power at TT on the workload | estimate | 95.2 mW, 67.3 mW of it in the SRAMs | sign-off, run 8 |
| DRC, LVS | no marker | 0, pass | sign-off, run 8 |
| Testbench, coverage, mutants | sign-off bars | pass; 99.6% lines, 99.4% branches; 29 of 30 and 16 of 20 control mutants | sign-off, run 8 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS (base design) | sign-off, run 8 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | Bit-exact reference model used by the testbench |
| `tb/` | Top-level testbench, its drivers and unit benches (`tb/unit/`) |
| `sim/` | Simulation models of the SRAMs and the clock gate |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout scripts, one a stage, and their settings |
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

It runs sign-off's lock, design, bench, mutant and coverage checks, synthesis, the layout flow through
detailed placement, the floorplan check, the equivalence proof of the placed netlist, the early
sign-off on the placed DEF, the scan flush of every chain and the SLVT share check. `make final gds
views` continues through the clock tree, routing, fill, the GDS and the hand-off views (LEF, Liberty
per corner, netlist, SPEF, SDC), and `make signoff` runs the whole sign-off on the result. Other
targets are `make synth`, `make place`, `make equivalence`, `make early`, `make bench` and `make xcheck`.

Make `build/` a link to a folder under `/var/cache` before the first build.
