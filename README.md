# Elster-PRACH

Elster-PRACH is the PRACH fine-timing estimator of a 5G NR base-station baseband SoC, one block per
100 MHz carrier. It takes one occasion of 16 beam streams of 139 subcarriers on a 32-bit
AXI4-Stream, multiplies each sample by the conjugate Zadoff-Chu references of two roots into 16
bank SRAMs, and evaluates 17 zoom points and one split-band point around each of up to 32 coarse
candidates on six chirp-z lanes, each with its own twiddle SRAM. A combine and fit stage returns the
timing advance of each candidate in sixteenths of a coarse bin on a 64-bit AXI4-Stream. A
daisy-chained register ring on its own 100 MHz clock loads the roots and tables. The block is laid
out flat in ASAP7 as one level, `elster_prach`, on an L-shaped die.

![Placed layout](doc/images/placed.png)

The picture shows the placed design (layout run of commit a515c24): 16 bank SRAMs in pairs along the
north and south edges, six lanes with their tables in the middle, the back end in the east arm, and
the notch for the coarse detector in the north-east.

## Status

The design is not signed off. The RTL is complete at full size and passes its testbench, the
mutant and coverage checks; it is laid out through detailed placement on the L floorplan. The clock
tree, routing, GDS and the whole sign-off run are the open work, and the two functional ECOs have
not started. RTL freeze has not been declared.

The targets below are the specification's. Each figure names the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | +21.4 ps setup slack, ideal clocks, after detailed placement | layout, commit a515c24 |
| Hold at the fast corner | 0 ps | not measured (before the clock tree: -11.4 ps at SS) | layout, commit a515c24 |
| Occasion of 32 candidates | 450,000 cycles | 215,946 cycles | bench `+test=workload`, commit fe630e9 |
| Cells | about 50,000 | 48,108 synthesized with the 22 SRAMs; 61,408 placed instances with scan, taps and buffers | synthesis and layout, commit a515c24 |
| Lanes | 3 to 6 | 6 (34,090 / 38,768 / 43,371 / 48,108 cells for 3 / 4 / 5 / 6) | synthesis sweep |
| SLVT share | at most 35% of cells | 9.9% | synthesis, commit a515c24 |
| Starting utilization over the L | 46% | 45.8% of 44,913 um2 core, die 348.84 by 174.42 um | layout, commit a515c24 |
| Pins, macros, layers, chains | floorplan targets | all six checks pass | `make check-floorplan`, commit a515c24 |
| Static IR drop | 3% per rail | not measured | |
| Equivalence of the placed netlist | proved | equivalent | `make eqcheck`, commit a515c24 |
| Constraints (early sign-off) | lock, sdc, constrained, exceptions | pass, verdict PARTIAL | `make early`, commit a515c24 |
| Testbench, mutants, coverage | sign-off bars | pass; coverage 99.3% lines, 99.0% branches | sign-off `--only` runs, commit fe630e9 |
| Whole sign-off | SIGNOFF PASS | not run | |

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

It runs sign-off's lock, design, bench and mutant checks, synthesis, the layout flow through
detailed placement, the floorplan check, the equivalence proof of the placed netlist and the early
sign-off on the placed DEF. Other targets are `make synth`, `make place`, `make eqcheck`,
`make early` and `make bench` (all bench runs in the simulator's Verilator build).

Make `build/` a link to a folder under `/var/cache` before the first build.
