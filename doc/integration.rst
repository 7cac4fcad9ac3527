==================================
Elster-PRACH integration notes
==================================

1 Block
=======

Elster-PRACH refines the timing of PRACH preamble detections for one 100 MHz carrier, and the SoC
carries one block for each of its four carriers. The block takes frequency-domain samples from the
front end on its west edge and peak candidates from the coarse detector, and it returns one result
beat per candidate on its south edge. Its registers are reached over the register ring. It holds
six chirp-z lanes and 22 SRAMs (16 sample banks and one twiddle table for each lane).

The outline is an L. Its bounding box is W wide and H = W/2 tall, less a north-east notch of 0.45 W
by 0.5 H in which the coarse detector is placed. W and H are derived in the Elster-PRACH
specification, section 6.1. The routed base design is 348.84 um by 174.42 um, with the corners
below, counterclockwise from the block's origin. The candidate pins lie on the notch's inner edges.

.. table:: Outline of the base design

   ====================  ===========  ===========
   Corner                x (um)       y (um)
   ====================  ===========  ===========
   South-west            0            0
   South-east            348.84       0
   East, at the notch    348.84       87.21
   Notch, inner corner   191.862      87.21
   North, at the notch   191.862      174.42
   North-west            0            174.42
   ====================  ===========  ===========

The SoC must keep its own shapes out of the L on every layer, apart from the wires that end on the
block's pins and the feeds of its M9 straps (section 6). The block has no shape in the notch on any
layer, so the detector and the SoC's wires can use the notch up to its edges, at the kit's spacing
from the block's edge shapes. The block is handed over as the views of section 8.

2 Clocks and resets
===================

The block has two clocks and no divided or generated clock.

.. table:: Clocks

   ==========  ===========  ===========  ==============================================
   Clock       Functional   Scan shift   Relation
   ==========  ===========  ===========  ==============================================
   clk         1.1 GHz      100 MHz      Core clock
   ring_clk    100 MHz      100 MHz      Register ring, asynchronous to clk
   ==========  ===========  ===========  ==============================================

Each SRAM is clocked ahead of the registers that feed it, by an offset that its input hold sets,
and no register of clk is late by plan (Elster-PRACH specification, sections 5.3 and 5.4). Port
budgets are counted from the mean clock arrival at the block's registers (section 5). The table
gives that mean and each port group's registers against it, in base 1.6 (run 36, flow's
extraction). Each arrival is taken midway between its early and late figure, as the port budgets
take it.

.. table:: Clock latency of the port groups in base 1.6

   ==========================  =========  ======================  ======================
   Group                       Registers  FF                      SS
   ==========================  =========  ======================  ======================
   Mean of clk's registers     9,835      166.0 ps                274.1 ps
   Ingest (samp_*)             42         -10.0 to +9.6 ps        -8.4 to +12.3 ps
   Scheduler (cand_*)          15         -6.6 to -2.9 ps         -11.7 to -5.3 ps
   Combine and fit (res_*)     77         -16.0 to +2.8 ps        -17.4 to +13.5 ps
   ==========================  =========  ======================  ======================

The hand-off views carry these latencies, since the SPEF and timing models are written from the
routed database. No scan chain starts or ends on a synchronizer's first stage.

Each clock has an active-low reset, asserted asynchronously and released inside the block on its
own clock. The minimum lengths below are those of the Elster-PRACH interface, section 7, which also
gives the first edge at which each domain works after release.

.. table:: Resets

   ============  ==================================  ==============================================
   Reset         Minimum length                      Clears
   ============  ==================================  ==============================================
   rst_n         4 ring_clk cycles (40 ns)           Core, registers except the twiddle tables
   ring_rst_n    8 ring_clk cycles (80 ns)           Ring node, every access in flight
   ============  ==================================  ==============================================

Both clocks must run while either reset is low. In functional use ``clk`` must run continuously,
and ``ring_clk`` may stop only while no access is in the crossing and no response waits. An
assertion of ``rst_n`` reaches the core only after the third ``clk`` edge, and the ring side of the
crossing sees the core reset through a synchronizer on ``ring_clk``, so the core reset's minimum is
counted in ``ring_clk`` cycles. One ``ring_rst_n`` must reset every node on the ring and the ring
master together.

``rst_n`` must be released together with the resets of the front end and the coarse detector. A core
reset drops the banks' samples and the stored candidates and leaves the block waiting for the first
beat of a new occasion. A front end or detector that carried on through the reset would send the
rest of the cut occasion, which the block would take as the start of the next one, and samples and
candidates would then belong to different occasions.

3 Configuration
===============

After a core reset the sample port is closed and ``CONTROL``, ``ROOT`` and ``WINDOW`` read zero. The
tables keep their contents across a core reset and are loaded once after power-up. Software
configures the block in the order below. The last step, ``CONTROL.enable``, lets the sample port
open for the next occasion.

.. table:: Configuration order

   ====  ==============  ===========  ==============================================================
   Step  Register        Address      Condition
   ====  ==============  ===========  ==============================================================
   1     TABLE           0x100-0x1FF  Outside evaluation, written to every lane's table
   2     ROOT            0x002        Not in ingest
   3     WINDOW          0x003        Between occasions
   4     CONTROL.enable  0x001        Last
   ====  ==============  ===========  ==============================================================

A ``TABLE`` or ``ROOT`` access that its condition forbids is answered with busy and changes
nothing, and ``STATUS.phase`` shows the phase. A ``WINDOW`` write is never refused and applies to
the dumps after it (Elster-PRACH interface, section 5.4). A ``ROOT`` write during evaluation is
allowed and takes effect for the next occasion. Clearing ``CONTROL.enable`` closes the sample port
after the current occasion.

For a preamble of root u of 3GPP TS 38.211, whose frequency-domain sequence y_u,v(n)
(section 6.3.3.1) is delivered as subcarrier k = n, software writes 139 - u^-1 mod 139 into that
root's field of ``ROOT``, where u^-1 is the inverse of u modulo 139 (root 25 gives 50, root 34
gives 94). Only that value makes the products of the Elster-PRACH specification, section 2.1, a
single phase ramp. A preamble of cyclic shift C_v with no delay then shows at bin
(u^-1 - 1) / 2 - C_v mod 139, the halving taken modulo 139 (bin 44 for root 25 and C_v = 0), and a
delay of d/139 of the symbol adds d. The advance counts from bin 0, so the consumer takes 16 times
that bin off the advance, modulo 2,224.

4 Register ring master
======================

The ring is a slotted daisy chain with one register a hop and no back-pressure, and the block holds
one node. The master must keep to the rules below.

- A request is served by the node at which its hop field reaches 0, so the master sets the hop to
  the number of nodes that the word passes before this block's node.
- Every request to the node gets exactly one response (ok, busy or error) carrying the request's
  address. Responses can come out of request order, because a busy answered in the request's own
  slot overtakes the response of an access still in the crossing. The master therefore keeps at
  most one unanswered request for the node.
- A busy response changes nothing, and the master sends the request again. A busy in the request's
  own slot comes from the node and means that the crossing was occupied. At the functional clocks
  of section 2 a request that reaches the node 1 to 5 ring cycles after the one that entered the
  crossing is answered busy, and one that reaches it 6 or more cycles after enters, for every kind
  of access. A busy from the core means that the phase forbids the access, and the retry waits for
  ``STATUS.phase`` to change.
- An error answers an address outside the map, an unknown request kind, a request that reaches the
  node while the core is in reset, or an access cut short by a core reset. A table write answered
  with error may have been made, so the master repeats it.
- A ring reset voids every access in flight. An access that had already reached the core may have
  been carried out, so the master reads back or repeats it. Words that reach the node too soon
  after release are discarded (Elster-PRACH interface, section 7).

The SoC holds four copies of the block, one for each carrier, and joins their nodes into one ring
with the master. Each copy's ``ring_out_*`` drives the next copy's ``ring_in_*``, the master drives
the first copy and reads the last, and all copies share ``ring_clk`` and ``ring_rst_n``. A request
for the copy at position p in the chain (p = 0 to 3 from the master's output) leaves the master with
hop p, and the response comes back to the master after 4 hops in all, one ``ring_clk`` cycle for
each node. Between two copies, the output path of the one and the input path of the next take
0.3 ns and 0.9 ns at SS (the margins of section 5 against their 4.5 ns budgets), which leaves about
8.7 ns of the 10 ns period for the wire between them. Every copy answers only the requests that reach it with hop 0, so
the rules above hold for each copy on its own, and the master may keep one unanswered request for
each copy.

5 Ports
=======

The ports are grouped below by edge and clock. A budget is the part of the clock period that the SoC
may use outside the block, counted from the mean clock arrival at the block's registers.
``samp_tready``, ``cand_ready`` and ``res_tvalid`` come from registers beside their pins and are low
while the logic behind them is in reset.

.. table:: Port sides and budgets

   =====================================  ===================  =========  =============================
   Ports                                  Edge                 Clock      Budget, in and out
   =====================================  ===================  =========  =============================
   samp_*                                 West                 clk        400 ps
   cand_*                                 Notch inner edges    clk        350 ps
   res_*                                  South                clk        550 ps
   ring_in_*, ring_out_*                  South                ring_clk   4.5 ns
   scan_en, scan_mode, scan_in, scan_out  South                clk        40% of the period in either
                                                                          mode (ring_clk for chain 16)
   =====================================  ===================  =========  =============================

The clock and reset pins (``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``) are on the south edge
as well. The positions along each edge are given in the Elster-PRACH specification, section 6.4.

The margins below are the worst slacks of each group's paths inside the block, in functional mode,
with setup at SS and hold at FF, at the 1.1 GHz grade. They were taken from base 1.4's routed
database and extraction by ``scripts/hold_by_class.tcl`` (``make handoff-check``, layout of run 27),
with both corners in one session and the budgets counted as above, and not from the Liberty views,
whose arcs leave the input drivers out. In scan shift the setup margins of the groups on clk grow
with the longer period, and the hold margins stay the same.

.. table:: Port margins of base 1.4

   =========================  ==========  ==========  ===========  ===========
   Ports                      Setup in    Hold in     Setup out    Hold out
   =========================  ==========  ==========  ===========  ===========
   samp_*                     96.9 ps     20.7 ps     95.1 ps      102.6 ps
   cand_*                     280.3 ps    27.9 ps     205.6 ps     79.0 ps
   res_*                      35.4 ps     32.9 ps     100.2 ps     33.9 ps
   ring_in_*, ring_out_*      4625.1 ps   12.0 ps     5147.1 ps    42.7 ps
   scan_*                     199.6 ps    19.9 ps     172.9 ps     24.4 ps
   rst_n, ring_rst_n          565.0 ps    none        none         none
   =========================  ==========  ==========  ===========  ===========

The reset inputs have a bound of one core period (909 ps) and no hold check, because they assert
asynchronously. Inside base 1.4 the same script gives its thinnest hold margins, 8.9 ps at a scan
input and 10.3 ps at SRAM write data, so hold is thinnest away from the ports.

6 Power
=======

The block's supply pins (VDD, VSS) are its M9 straps. The SoC's grid must feed every M9 strap at
least every 50 um along its length, because the block's drop analysis takes its feed points there.
The block keeps its static IR drop within 3% per rail. That limit is the block's own share, and the
drop in the SoC's grid adds to it, so the SoC's grid must keep within what its total budget leaves
after the block's 3%.

Each SRAM is clocked through a clock gate of its own and only at the edges at which it is read or
written (Elster-PRACH specification, section 5.2). On the workload run of the block's testbench
(``+test=workload``: one occasion of 32 candidates with its ingest, reset and register accesses,
236,709 cycles, at 1.1 GHz from release 1.4) the block takes the power below at the typical corner, as sign-off gives
it. The SRAM figures are estimates, because the SRAMs have no measured power data.

.. table:: Power on the workload

   ========  ==========  ===========  ======================================
   Release   Power       SRAMs        Run
   ========  ==========  ===========  ======================================
   1.2       95.62 mW    67.26 mW     Run 18, SRAMs clocked at every cycle
   1.3       62.02 mW    37.11 mW     Run 22, SRAM clock gates
   1.4       67.13 mW    40.25 mW     Run 27, 1.1 GHz
   ========  ==========  ===========  ======================================

At 1.1 GHz the specification assumes 3.3 mW for each of the 16 banks and 2.96 mW for each of the
six tables, with every SRAM clocked at every cycle. No run of the shipped netlist opens every gate, because
their test enable is ``scan_en``. The drop at that assumption was therefore taken on a copy of the
base layout in which only the SRAM gates' enables are tied high (runs 23 and 29). The copy is not
part of the hand-off. The table gives sign-off's drop per rail on both. For the grade the M7 and M8
straps were taken to a 10 um pitch, and M9 and its feed points did not change.

.. table:: Static drop of bases 1.3 and 1.4

   ======================================  =========  ========  ========
   Load                                    Power      VDD       VSS
   ======================================  =========  ========  ========
   1.3, workload, gated SRAMs (run 22)     62.02 mW   2.35%     1.77%
   1.3, every SRAM clocked (run 23)        92.26 mW   2.69%     2.01%
   1.4, workload, gated SRAMs (run 27)     67.13 mW   1.56%     1.59%
   1.4, every SRAM clocked (run 29)        100.62 mW  1.70%     1.65%
   ======================================  =========  ========  ========

7 Test
======

The block has the scan chains below.

.. table:: Scan chains

   ======  ==========  ================================  ==========
   Chain   Clock       Ports                             Flops
   ======  ==========  ================================  ==========
   0-15    clk         scan_in[15:0], scan_out[15:0]     614 or 615
   16      ring_clk    scan_in[16], scan_out[16]         154
   ======  ==========  ================================  ==========

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. ``scan_mode``
bypasses the reset synchronizers, so in test the reset pins drive the resets directly. In
functional use ``scan_en`` and ``scan_mode`` must be held at 0, as before.

The chains are stitched by location after a first global placement and ordered again once the
clock tree is built, so that the flops of one clock leaf follow one another (Elster-PRACH
specification, section 8.1). The flow writes each chain's order from the final database
(``build/pnr/14_final_chains.txt``), and the scan flush passes on the routed netlist of base 1.6
with 17 chains (run 36).

A scan hop between two clock leaves that one hold cell cannot cover holds a lockup latch
(DLLx1_ASAP7_75t_L, named ``lockup_N``). It is clocked from the launching flop's leaf and is
transparent while that clock is low, so it opens half a period after the launch edge and drives
only the next flop's SI. Base 1.5 has 64 of them. They add no shift cycle, and the flush measures
each chain's length as its count of flops.

8 Hand-off views
================

Each revision (``base``, ``eco1``, ``eco2``) is handed over as the files below.
``make views-REVISION`` writes them into ``build/handoff/REVISION/`` from the revision's final
database, once the hand-off section of ``flow/flow.mk`` names that database (``make views`` for the
base design). Times are in ps and capacitances in fF, the units of the kit's Liberty.

.. table:: Hand-off files of a revision

   ======================================  =================================================================
   File                                    Contents
   ======================================  =================================================================
   elster_prach_REVISION.gds               Layout, with the SRAMs as black boxes at their LEF pins
   elster_prach_REVISION.lef               Abstract with the bounding box, the pins, obstructions over the
                                           L only and the L on the OVERLAP layer
   elster_prach_REVISION_overlap.lef       Declaration of the OVERLAP layer
   elster_prach_REVISION.v                 Netlist without tap and filler cells
   elster_prach_REVISION.spef              Extraction of the routed block, valid at both corners
   elster_prach_REVISION_func.sdc          Functional mode constraints
   elster_prach_REVISION_shift.sdc         Scan shift mode constraints
   elster_prach_REVISION_slow.lib          Timing model at SS, 0.63 V, 100 C
   elster_prach_REVISION_fast.lib          Timing model at FF
   ======================================  =================================================================

The kit's technology LEF has no overlap layer, so the overlap file must be read after it as
technology (``read_lef -tech`` in OpenROAD's commands), and the abstract after both. The flow's
router reads the L this way. OpenROAD 26Q2 does not. Read with ``-tech``, the file becomes a second
technology and the abstract then fails to read (ODB-0432). Without the file, the abstract reads with
all its other obstructions, but the L is dropped with warning ODB-0176. A SoC flow on such a reader
must keep to the outline of section 1 by a placement blockage of its own.

The constraints are plain SDC and need no script of the project. Each budget of section 5 is a
number against its clock and a reference register (``-reference_pin``), the register nearest the
mean clock arrival at both corners on the extracted tree. In scan shift that register is clocked
through no clock gate, because some timers pass no clock through a gate whose test enable is held
at 1. The SDC drives the inputs by ``BUFx2_ASAP7_75t_R`` and loads the outputs, as the budgets
assume. The Liberty models leave the drivers out, since the SoC adds its own.
Each model was written in a session of its own corner, so that the fast model keeps the fast
clock-to-output delays.


9 Revisions
===========

Three revisions are handed over. Each later one is a change on the routed database of the one
before, made in metal alone on the base design's spare cells (section 10), with the macros, pins,
outline, clock tree, power grid, cell placement, fill and decap unchanged. The abstract, the pin
positions and the power connections are therefore the same in all three, and the changes differ
from the base design on M1 to M5 and their vias only. The table gives what each revision
changes as seen at the ports and in the registers.

.. table:: Revisions

   ========  ===============================  ==================================================================
   Revision  Change                           Seen at the ports and registers
   ========  ===============================  ==================================================================
   base      None                             Candidates are issued in arrival order, and each dump is
                                              truncated to the 12-bit window.
   eco1      Priority first                   Stored candidates whose beat set the priority flag start before
                                              those without it, in arrival order within each group. A
                                              candidate starts in the round that takes its first zoom job.
                                              Result beats leave in issue order, the index field names the
                                              candidate, and ``res_tlast`` still closes the occasion. No port,
                                              register or address changes.
   eco2      eco1, with rounding and          Each dump is rounded to the nearest window step, ties upward, and
             saturation in the combine        saturated to +2047 and -2048. ``STATUS.overflow`` keeps the base
                                              rule. No port, register or address changes.
   ========  ===============================  ==================================================================

The ``ID`` register reads the same in all three revisions, so software that must tell them apart
takes the revision from the SoC's own record of which one it carries. The interface and specification
of each revision are those of the patched copy of the documents (``eco/eco1``, ``eco/eco2``), and
the timing views of each revision are written from its own database.

10 Spare cells
==============

The base design carries spare cells so that a later change, the block's own or one made at the SoC
level, can be made in metal alone (Elster-PRACH specification, section 6.5). They stand in 80
clusters on a 25 um grid over the L and in two banks beside the scheduler and the combine, and in
base 1.6 no placed cell is more than 19.9 um from a cluster's centre. A cluster holds one cell of
each spare type, two scan flops and one tie cell. Every spare input is tied low through the tie cell of its
group, every gate output is open, and the flops have D tied low, a clock pin on ``clk`` below the
tree's ungated leaves, and their place in a scan chain.

A change takes a spare by cutting its inputs off the tie net and connecting its pins. A spare flop
keeps its clock and scan connections, so only its D pin and its output's new loads change. The two
late changes take 136 and 107 spare gates, which stand in the list below as in the base layout. Neither takes ``spare_scheduler_g184`` or
``spare_combine_g127``: the router could not reach the B1 and B2 pins of either AO22x1 with two of
a change's nets without an end-of-line violation on M2 (run 24), so a change at the SoC level
should leave them too. The run records of those changes count the spares they take by master, and each
change's stage lists every spare it takes in ``build/ecoN/pnr/eco_spares.txt``, or after a timing
repair (Elster-PRACH specification, section 9) in the list of its last pass,
``build/ecoN/pnr/repairP_spares.txt``.

The list is written from the base layout by ``make spare-list`` (``scripts/spare_list.py``), with the
place of each cell's lower-left corner in the block's coordinates.

.. include:: spare_cells.rst

