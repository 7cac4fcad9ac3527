===================================================
Run 22: base 1.3, SRAM clock gates and sign-off
===================================================

1 Change
========

Run 18 found 59.18 mW of the block's 95.62 mW on the SRAMs' clock pins, because every SRAM was
clocked at every cycle whatever its CE did, while a round reads each bank in only 6 of its 16 slots.
Release 1.3 clocks each SRAM through a clock gate of its own whose enable is the SRAM's CE
(specification, section 5.2). The RTL change is commit c4208a6. Ports, registers, the schedule and
the cycle counts are those of release 1.2, and the floorplan, grid, spare and decap scripts are
unchanged.

- The bank pair registers one read enable for each bank at edge 1. The top level decodes it from
  the lanes' accepted ticks: lane L reads bank (slot + L) mod 16. Each read register loads only at
  the edge after its own bank's read.
- ``sram_bank`` and ``sram_twiddle`` put a ``clock_gate`` between ``clk`` and the SRAM, with CE as
  enable and ``scan_en`` as test enable.
- Each lane asserts that the bank its select register picks loaded its read register on the same
  edge (``bank_loaded``). Decoding the bank one slot late made 9 of the 10 testbench runs fail on
  that assertion in Verilator, and the RTL passes all 10 in Verilator and in the four-state
  simulator, with the occasion at 215,946 cycles.

``flow/cts.tcl`` (commit 1a7a419) takes each SRAM's gate off the clock net before the tree is built.
Once the tree stands, it hangs the gate on the parent net of the register leaf nearest the SRAM's
clock pin and puts a copy of that leaf's buffer between the gate and the pin. The pin therefore keeps
release 1.2's drive, and the gate's own output drives only the copy's input.

2 Build
=======

The layout was built from commit 1a7a419 with ``make final THREADS=8``, from synthesis to fill,
and signed off with ``signoff run signoff/elster_prach.toml -j 6``. The moved figures were then
recorded with ``--only slack,routing,power --record`` (commit e32baa1). Synthesis gave 48,373 cells
(48,086 in release 1.2), of which 22 are the new gates.

Each gate delays its SRAM's clock against the registers on the gate's parent net by the gate
offset. ``make sram-gate-offset`` times the routed database on the flow's extraction, one corner a
session. The table gives the extremes over the 22 SRAMs.

.. table:: Gate offset and SRAM path slack on the flow's extraction (ps)

   =====================================  ============  ============
   Figure                                 SS            FF
   =====================================  ============  ============
   Gate delay, CLK to GCLK                23.8 to 38.6  12.1 to 19.2
   Offset against the registers           15.6 to 44.0  4.2 to 21.8
   Setup from a table to its lane         +73.1         
   Setup from a bank to its read register +604.7        
   Hold into SRAM inputs                                +9.6
   =====================================  ============  ============

The offset costs hold at the SRAM inputs, which the tree stage and global routing repair. Global
routing first found 62 endpoints with hold misses, the worst at a bank's write data
(``g_pair[5].u_pair.g_bank[0].u_bank.u_sram/wd_in[19]``, -16.3 ps). The final netlist has 5,025
hold buffers against 4,728 in release 1.2. The bank read registers keep over 600 ps of setup, and
the table reads, whose fold takes the output through a negation, keep 73 ps.

3 Sign-off
==========

Every check passed. The record check failed only because power, setup and wire length moved from
release 1.2's recorded figures, and passed after the record.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   goals power_mw: 62.019 (at most 66)
   power total: 62.02 mW on the run test=workload, mode func, corner TT
   ir drop/VDD: 2.3506 % (at most 3), 16.5 mV at clkbuf_leaf_161_clk
   ir drop/VSS: 1.7653 % (at most 3), 12.4 mV at clkbuf_2_0__f_clk
   mutants all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
   FAIL  record       13 of 16 items passed, 0 s
   SIGNOFF FAIL elster_prach-base (not signed off): 28 passed; failed: record

The table sets base 1.3 beside release 1.2 (run 21).

.. table:: Base 1.3 against release 1.2

   =============================  ============  ============
   Figure                         Release 1.2   Base 1.3
   =============================  ============  ============
   Power on the workload          95.62 mW      62.02 mW
   SRAM power                     67.26 mW      37.11 mW
   Internal / switching power     74.25 / 13.45  43.84 / 10.26 mW
   Leakage                        2.955 mW      2.961 mW
   Clock tree and gates           4.656 mW      4.938 mW
   Setup at SS                    +64.7 ps      +28.1 ps
   Hold at FF                     +7.4 ps       +8.2 ps
   Shift setup, hold              +601.8, +7.4  +608.9, +8.2 ps
   Port skew at SS                34.4 ps       19.6 ps
   Clock skew                     64.0 ps       39.6 ps
   Clock-pin slew at TT           45.9 ps       38.2 ps
   Static drop                    2.84%         2.35%
   Placed cells                   61,243        62,135
   Cell area                      8,883.2 um2   8,982.7 um2
   Wire length                    695,003 um    733,375 um
   Lines, branches covered        99.62, 99.58%  99.62, 99.58%
   DRC, LVS                       clean         clean
   Occasion                       215,946       215,946
   =============================  ============  ============

Power is 33.60 mW lower, and the SRAMs account for 30.15 mW of it (run 23 splits it). The drop
follows the lower power. The goal of 66 mW was met by the first layout, so no further attempt was
made.

Setup is 36.6 ps lower than in release 1.2. The worst path runs from the ring node's ROOT register
``cfg_root1[3]`` through the ingest's reference product to ``u_ingest.root_product1[14]``. It is
launched from a register leaf on the main tree at 298 ps and captured behind the ingest's clock gate
at 244 ps, and its 891 ps of logic and wire are the ingest's adder chain. In release 1.2 the flow's
final report gave the same endpoint 57.7 ps, on a path that started inside the ingest on the same
branch as its capture. No cell of the path belongs to the SRAM gates or their enables. The ROOT
registers are static while an occasion runs, but no multicycle path is set, because none is
proved. Global routing's repair left the path at -40.4 ps on the flow's estimate (+40.2 ps in
release 1.2), and the routed layout met it with 28.1 ps at sign-off. The cause of the longer wire
between the ring node and the ingest was not traced further.

4 Not run or not checked
========================

The SRAMs' power is an estimate on their typical-only views, which charge each clock edge and
nothing for an access. DRC ran on sign-off's sample of 126 of the die's 630 windows. The gate
offset table uses the flow's extraction, not sign-off's.
