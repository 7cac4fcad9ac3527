=================================================================
Run 23: power of the gated SRAMs and the drop at the assumption
=================================================================

1 Run
=====

Release 1.3 clocks each of the 22 SRAMs through a clock gate of its own, enabled by the SRAM's CE.
The SRAM views charge 1.345 pJ on each edge of the clock pin, so an SRAM now draws internal power
only in the cycles in which it is enabled. This run breaks down the power of the routed base 1.3
layout on the workload, and checks the static drop of the same layout with every SRAM clocked on
each cycle, which is the load that the drop limit of 3% assumes.

Both parts read the whole sign-off run of base 1.3 at commit 1a7a419 (``signoff run
signoff/elster_prach.toml -j 6``), whose power and ir checks passed in 1,128 s and 1,332 s. Its
verdict was FAIL on the record check alone, since the figures moved from release 1.2. The breakdown
ran as

.. code-block:: text

   make power-breakdown POWER_SIGNOFF=<base 1.3 sign-off folder> POWER_NETLIST=<base 1.3>/14_final.v

and the drop check as

.. code-block:: text

   make drop-assumption -o build/pnr/14_final.odb DROP_BASE_SIGNOFF=<base 1.3 sign-off folder>

with the base's final database, DEF and netlist copied into the build folder. The second command
built the copy (33 s), ran ``signoff run signoff/elster_prach.toml -D variant=drop --only power,ir
-j 4 --out build/so_drop`` (power 370 s, ir 588 s), broke the copy's power down and compared the
two runs. It took 10.5 minutes.

2 Power breakdown
=================

``tb/sram_activity.sv`` now also counts the rising edges of the gated clock at each SRAM's clock
pin. Every SRAM was clocked on exactly the edges at which it was enabled, with no clocked edge
without an access. ``scripts/power_breakdown.py`` checks each SRAM's clock activity in sign-off's
netlist run against the monitor's count, and its internal power against 1.345 pJ on each edge of
both runs, within 0.1% of 2.690 mW. All 22 SRAMs agree.

The table below gives the SRAMs by kind. Every bank is read on 80,064 edges and written on 139, and
a table is read in each round in which its lane has a job and written 256 times by the ring.

.. table:: SRAM clocking of base 1.3 on the workload

   ======================================  =======  ===========  ==========  ================  =============
   Instance                                Clocked  Clocked (%)  Access (%)  Sign-off clk (%)  Internal (mW)
   ======================================  =======  ===========  ==========  ================  =============
   ``g_pair[N].u_pair.g_bank[M].u_bank``    80,203        33.88       33.88             33.88          0.911
   ``g_lane[0].u_lane.u_table``            215,984        91.24       91.24             91.24          2.455
   ``g_lane[1..4].u_lane.u_table``         213,760        90.30       90.30             90.31          2.429
   ``g_lane[5].u_lane.u_table``            211,536        89.37       89.37             89.37          2.404
   ======================================  =======  ===========  ==========  ================  =============

The clock cells that the gating adds cost little, as the next table shows.

.. table:: Clock gates and SRAM leaf buffers (mW)

   =========================================  =====  ========  =========
   Cells                                      Count  Base 1.3  Held open
   =========================================  =====  ========  =========
   SRAM clock gates (``u_clock_gate.u_icg``)     22     0.032      0.048
   Other clock gates                              9     0.072      0.072
   SRAM leaf buffers (``clkbuf_sram_N``)         22     0.196      0.395
   =========================================  =====  ========  =========

Power fell from 95.62 mW in release 1.2 to 62.02 mW, under the goal of 66 mW. The SRAMs give
37.11 mW of it, against 67.26 mW before. The five largest parts of the total follow.

.. table:: Largest parts of base 1.3 on the workload

   =========================  ==========  =====
   Part                       Power (mW)  Share
   =========================  ==========  =====
   Bank SRAM clock edges          14.584  23.5%
   Table SRAM clock edges         14.576  23.5%
   Bank SRAM added power           4.960   8.0%
   Clock tree buffers              4.638   7.5%
   Repair buffers                  3.015   4.9%
   =========================  ==========  =====

The script names the largest part with the figure that drives it: 1,281,024 of the 1,283,248 edges
at the banks' clock pins are reads (99.8%), so fewer bank reads would take it down next. The tables'
clock edges are level with the banks' within 8 uW, and 99.9% of their edges are reads too.

3 Drop at the assumption
========================

``flow/drop.tcl`` takes a copy of the base database and moves the enable of each of the 22 SRAM
clock gates to a spare gate of its own. Every input of a spare is on its cluster's tie-low net, so
an inverting spare (INV, NAND, NOR, AOI21, OAI21) drives a one, which stands in for a tie-high cell
that the layout does not have. The 22 new nets and the 22 CE nets that lost a pin were routed on M2
to M5 in a session of their own (``flow/eco_route.tcl``) and spliced back. The comparison with the
base found 22 spares taken, at most 17.7 um from their gates (Manhattan, between cell origins), no cell added, removed, moved or
resized, and the power grid unchanged. The router left the 28 markers between the candidate pins
and the notch (note 2 of the runs table) and none on the touched nets.

The copy's breakdown, run with ``POWER_GATES=open``, confirmed that sign-off's netlist run clocked
every SRAM on 100% of the cycles, and every SRAM drew 2.690 mW of internal power. The table below
sets the two sign-off runs side by side.

.. table:: Power and static drop of base 1.3 and of the held-open copy

   ==============  ===================  ===================  =====
   Figure          Base 1.3             Held open            Limit
   ==============  ===================  ===================  =====
   power_mw        62.019 mW            92.257 mW
   macro_power_mw  37.109 mW            67.131 mW
   clock_power_mw  4.938 mW             5.153 mW
   VDD drop        2.3506% (16.5 mV)    2.6877% (18.8 mV)    3%
   VDD worst at    clkbuf_leaf_161_clk  clkbuf_leaf_161_clk
   VSS drop        1.7653% (12.4 mV)    2.0066% (14.0 mV)    3%
   VSS worst at    clkbuf_2_0__f_clk    clkbuf_sram_12
   ==============  ===================  ===================  =====

Both rails stay within 3% with every SRAM clocked on each cycle. The copy's SRAMs draw 3.13 mW a
bank and 2.82 mW a table, with leakage, which is more than the 3 mW and 2 mW of the assumption,
because a table's view gives 2.690 mW and nothing can be taken off it.

4 Checks seen to fail
=====================

Each new check was given a bad input once.

.. table:: Bad inputs

   ==================================================  ===================================================
   Bad input                                           Failure
   ==================================================  ===================================================
   Bank wrapper copy with the gate's enable tied to 1  monitor, 16 banks clocked on 156,506 idle edges
   One table's clocked count raised by 1,000 in log    script, edges differ from accesses (``g_lane[3]``)
   Base 1.3 output with ``--gates open``               script, clock activity of all 22 SRAMs
   10% of one bank's internal power made switching     script, internal power off its edges (``g_pair[2]``)
   Limits with ``ir_drop_pct = 2.5``                   ``drop_figures.py``, VDD drop of the copy 2.6877%
   ==================================================  ===================================================

The monitor's failure is a ``%Error`` line for each bank in ``make workload-activity``, and the
script's is a stop with the SRAMs named and their figures.

5 Not run or not checked
========================

The copy had sign-off's power and ir checks alone. Its timing, routing, DRC and LVS were not
checked, and no GDS was written. The eco1 and eco2 revisions of release 1.3 were not broken down.
Power was taken at TT only, without glitch power. The SRAM figures rest on typical-only views and
the configuration's 0.31 mW a bank, and are estimates. The script was developed on release 1.2's
sign-off output with a monitor log rebuilt from run 18's enable counts, since the 1.2 RTL has no
gated clock to bind.
