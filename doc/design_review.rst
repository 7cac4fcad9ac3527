===============================
Elster-PRACH design review
===============================

1 Review
========

Before design work began, the plan of Elster-PRACH was given with the requirements to reviewers who
had no part in it. They worked concrete cases through the plan, recomputed its budgets and reported
only faults that they could show with a failing case. The plan was changed for every finding (R1 to
R16). A later reading of the plan against the interface found six more cases (L1 to L6), which were
fixed in the same way. A review of what is handed over to chip integration found five cases (F1 to
F5), listed in section 4. The plan of release 1.1, which readies the base for late changes in metal
only, was reviewed in the same way (S1 to S5, section 5), a review of release 1.0 found six
more cases (G1 to G6, section 6), a review of release 1.1 found six (H1 to H6, section 7), the power recovery of release 1.3 seven (P1 to P7, section 8), the
1.1 GHz grade of release 1.4 eight (section 9), and the hold and buffer recovery of release 1.5
four (B1 to B4, section 10).

A finding is serious where the failing case gives a wrong or lost result, a lost register access, a
port that never opens again or a missed target. It is minor where only the plan was wrong and the
block would still have worked.

Coverage is named as follows. A run is a run of the top-level testbench selected by ``+test=NAME``
(``basic``, ``workload``, ``candidates``, ``ring``, ``backpressure``, ``phases``, ``core_reset``,
``crossing``, ``slow`` and ``window``). A random-start build of the testbench can start any run
from a random register state. Unit benches are named after their module (``lane_tb`` and so on),
the four-state reset check is ``elster_prach_tb_xcheck``, and assertions are named with their module.
Where nothing covers a row yet, the row says so.

Sign-off's coverage and mutant checks judge the top-level testbench as a whole. In run 13 both
passed for every revision, with 99.6% of lines and 99.4% of branches covered, 29 of 30 mutants caught,
and 17 of 20 mutants of control logic caught. Runs 14 to 16 gave the same figures on release 1.1.

2 Findings of the review
========================

2.1 R1 Occasion without candidates
----------------------------------

The candidate link had no way to say that an occasion held no peak, and no rule for a 33rd candidate.

.. table:: R1

   ==========  ========================================================================================
   Case        An occasion without a peak sent no candidate beat, so no result came and
               ``samp_tready`` stayed low for good. A 33rd candidate had no defined outcome.
   Severity    Serious
   Fix         An ``empty`` bit on the candidate beat, answered by one result beat marked empty. The
               32nd stored candidate closes the occasion, and later beats up to and including the next
               ``last`` are dropped and counted in ``DROPPED``.
   Covered by  Run ``candidates`` (empty occasion, empty beats without ``last``, closing empty beat
               after stored candidates, 260 dropped beats that saturate ``DROPPED``, 33 and 40
               candidates each followed by a normal occasion). ``scheduler_tb`` and ``model_tb`` check
               the same closing rules at unit level.
   ==========  ========================================================================================

2.2 R2 Ring requests in consecutive slots
-----------------------------------------

A register access takes several ring cycles to cross to the core, while a table load sends one word
a slot.

.. table:: R2

   ==========  ========================================================================================
   Case        A four-phase crossing takes at least 4 ring cycles, so about three of every four words
               of a table load were lost with no response.
   Severity    Serious
   Fix         A request that finds the crossing occupied is answered at once with busy and changes
               nothing. Every request to the node gets exactly one response.
   Covered by  Run ``ring`` (16 reads in consecutive slots, each answered once, every immediate answer
               busy, 2 to 8 of them entering the core). ``ring_node_tb`` (a write in each of twelve
               consecutive slots).
   ==========  ========================================================================================

2.3 R3 Result back-pressure
---------------------------

Results are due every 2 to 5 rounds, and the consumer may hold ``res_tready`` low for longer.

.. table:: R3

   ==========  ========================================================================================
   Case        With ``res_tready`` low for several rounds, a finished result was overwritten by the
               next one.
   Severity    Serious
   Fix         No round starts while a finished result waits in the result register, so back-pressure
               stalls the lanes.
   Covered by  Run ``backpressure`` (``res_tready`` held low in blocks of 5,200 cycles with a longest
               stall of at least two rounds, then random ready, every result checked).
               ``scheduler_tb`` and ``fit_tb`` (held result port).
   ==========  ========================================================================================

2.4 R4 Read path latency
------------------------

The lockstep schedule allows at most 5 cycles from the bank address to the lane input.

.. table:: R4

   ==========  ========================================================================================
   Case        A root select of its own after the bank select made the path 5 edges long from the
               scheduler's address register, with no edge in reserve for wire.
   Severity    Serious
   Fix         Root selection is folded into the lane's select (32:1 over 24 bits), which leaves 4
               edges and one in reserve.
   Covered by  Assertions ``input_latency`` in ``lane`` and ``read_latency`` in ``bank_pair``, both
               seen to fail on a broken copy, active in every run. Sign-off's slack
               check on the routed layout (run 8) passes with +40.0 ps at SS.
   ==========  ========================================================================================

2.5 R5 Crossing registers under reset
-------------------------------------

The crossing's data registers were reset together with its handshake.

.. table:: R5

   ==========  ========================================================================================
   Case        A core reset between acknowledge and capture returned zeros as a good response. A ring
               reset cleared a write's address while the core still saw the request.
   Severity    Serious
   Fix         The crossing's address, write-data and read-data registers take no reset. The core
               captures address and data when it first sees the request, and only an access that was
               not yet acknowledged gets an error response.
   Covered by  Run ``crossing`` (core, ring and both resets at 24 quarter-ring-cycle offsets across a
               table write: ok only with the new value written, error only after a core reset, voided
               only after a ring reset, the entry always old or new). ``ring_node_tb`` (both resets
               from a random start, swept in clk cycles across a request).
   ==========  ========================================================================================

2.6 R6 Clock gates during reset
-------------------------------

Registers behind a clock gate need clock edges to take the synchronous reset.

.. table:: R6

   ==========  ========================================================================================
   Case        From a random start, a gated result-valid flop kept X through reset, so ``res_tvalid``
               was unknown after it.
   Severity    Serious
   Fix         Every clock gate's enable is forced on while its unit's reset copy is high, and the
               minimum reset length counts the gate.
   Covered by  ``elster_prach_tb_xcheck`` (no control output unknown after both resets and after a
               core reset alone). ``lane_tb`` (reset from an unknown state). The random-start build
               of the testbench. Sign-off's gate-level runs from random starts on the
               synthesized and final netlists (run 8).
   ==========  ========================================================================================

2.7 R7 Register writes to a busy resource
-----------------------------------------

A lane reads its single-port table in every cycle of a round, and ingest reads the roots throughout.

.. table:: R7

   ==========  ========================================================================================
   Case        A table write in a round collided with the lane's own read, and a root write during
               ingest mixed two references in one occasion.
   Severity    Serious
   Fix         Table accesses are carried out only outside evaluation and root writes only outside
               ingest, and are answered with busy otherwise. ``STATUS.phase`` shows the phase.
   Covered by  Run ``phases`` (``ROOT`` write busy in ingest, table write and read ok in ingest,
               table access busy in evaluation, ``ROOT`` write ok in evaluation and used by the next
               occasion). ``ring_node_tb`` (busy and error outcomes). ``lane_tb`` (ring access in
               mid-round loses against the lane's read).
   ==========  ========================================================================================

2.8 R8 Ring reset
-----------------

The plan did not say what a ring reset does to words in flight or when a node takes its first word.

.. table:: R8

   ==========  ========================================================================================
   Case        A ring reset lost the words in flight with no rule for their accesses, and the first
               slot after release was undefined.
   Severity    Serious
   Fix         One ``ring_rst_n`` resets every node and the ring master, and it voids every access in
               flight. The node handles words from the seventh rising ``ring_clk`` edge after release.
   Covered by  Run ``crossing`` (ring reset in mid-transfer, a request in the sixth slot after release
               discarded and one in the seventh answered). ``ring_node_tb`` (polls in every slot
               through the reset and after it).
   ==========  ========================================================================================

2.9 R9 Core reset in mid-occasion
---------------------------------

A core reset loses the banks and the stored candidates while the front end and the detector carry on.

.. table:: R9

   ==========  ========================================================================================
   Case        A core reset alone put the sample and candidate streams out of step, and occasions with
               too few or too many sample beats had no defined outcome.
   Severity    Serious
   Fix         ``rst_n`` is released together with the resets of the front end and the detector, which
               the integration notes require. ``samp_tlast`` ends the occasion, missing words read zero,
               excess beats are dropped, and ``STATUS.short`` or ``STATUS.long`` is set.
   Covered by  Run ``core_reset`` (a core reset during ingest, during candidates sent ahead of the
               samples and during evaluation, each followed by a candidate taken on the eighth clk edge
               after release, then a short and a long occasion). ``ingest_tb`` (short and long
               streams, a beat offered in the first cycle after reset).
   ==========  ========================================================================================

2.10 R10 Dump bits for the second change
----------------------------------------

Nothing read the dump bits outside the 12-bit window, so synthesis would remove them.

.. table:: R10

   ==========  ========================================================================================
   Case        Rounding and saturation after netlist freeze needed up to 56 new flops to bring the
               removed bits back, far beyond the change's limit.
   Severity    Serious
   Fix         Dumps reach one truncation point at full width. A sticky overflow flag and a snapshot
               register readable over the ring keep every bit in the netlist.
   Covered by  Run ``window`` (a small window sets ``STATUS.overflow``, a large one does not, and the
               snapshot of a zoom lane and of a split-band upper half read back exactly).
               ``combine_tb``. The change's own gate and flop count: no run yet.
   ==========  ========================================================================================

2.11 R11 Cell estimate and lane count
-------------------------------------

The lane count is chosen after trial synthesis as the one whose cell count comes nearest 50,000.

.. table:: R11

   ==========  ========================================================================================
   Case        The unit estimates summed to 40,000 cells at four lanes, so the rule would have picked
               six lanes while the floorplan was worked for four.
   Severity    Serious
   Fix         Estimates revised for ASAP7 to about 48,000 cells at four lanes, and the outline is
               derived from the netlist after ``LANES`` is set.
   Covered by  Trial synthesis at ``LANES`` of 3, 4, 5 and 6 gave 34,090, 38,768, 43,371 and 48,108
               cells with the SRAMs, so ``LANES`` is 6 and the block holds 22 SRAMs (specification,
               section 4.1). The outline follows from the netlist at the floorplan step.
   ==========  ========================================================================================

2.12 R12 SRAM power counted twice
---------------------------------

The kit's SRAM views already carry 2.69 mW for each SRAM clocked at 1 GHz.

.. table:: R12

   ==========  ========================================================================================
   Case        Adding the specified 3 mW and 2 mW to the power in the views counted the SRAMs twice in
               the drop analysis.
   Severity    Serious
   Fix         The locked limits add 0.31 mW to each bank and nothing to each table.
   Covered by  The power and drop analysis, with each macro's power read back from its report: no run
               yet.
   ==========  ========================================================================================

2.13 R13 Notch pins on a rectangular die
----------------------------------------

The candidate pins must sit on the notch's inner edges, next to the detector.

.. table:: R13

   ==========  ========================================================================================
   Case        A rectangular die with a blocked notch has no die edge inside the notch for the pins,
               and its abstract would not let the SoC place the detector there.
   Severity    Serious
   Fix         The die is a six-point polygon, tried in every step first. A stand-in must still hand
               over an L-shaped abstract with the candidate pins on the notch's edges.
   Covered by  A trial of the polygon die through every step to GDS and abstract, and the CI check of
               pin sides. Neither is recorded yet.
   ==========  ========================================================================================

2.14 R14 End of occasion under the first change
-----------------------------------------------

The first change reorders issue, so the closing candidate need not be the last one served.

.. table:: R14

   ==========  ========================================================================================
   Case        An occasion tied to the result of the candidate carrying ``last`` would end early once
               priority candidates were issued first.
   Severity    Minor
   Fix         The end of the occasion does not depend on issue order. It now follows the rule of L1.
   Covered by  Run ``slow`` in the base design. The same run on the first change's variant: no test
               yet.
   ==========  ========================================================================================

2.15 R15 Balance of the ring_clk chain
--------------------------------------

The ring domain holds far fewer flops than the core.

.. table:: R15

   ==========  ========================================================================================
   Case        The chain on ``ring_clk`` cannot be balanced with the 16 chains on ``clk``.
   Severity    Minor
   Fix         Only the 16 chains on ``clk`` are balanced, within one flop.
   Covered by  The scan flush of all 17 chains and the CI chain check (16 chains of 594 or 595
               flops on clk, 154 on ``ring_clk``).
   ==========  ========================================================================================

2.16 R16 Throughput at five lanes
---------------------------------

The throughput table gave one round too many for five lanes.

.. table:: R16

   ==========  ========================================================================================
   Case        ceil(575 / 5) + 1 is 116 rounds, where the table gave 117.
   Severity    Minor
   Fix         116 rounds and 257,984 cycles.
   Covered by  ``scheduler_tb`` (round count for 32 candidates against the table). Run ``workload``
               (``FIGURE occasion_cycles`` at the built lane count, 215,946 cycles at six lanes
               against 215,728 in the table).
   ==========  ========================================================================================

3 Findings of the later reading
===============================

3.1 L1 Sample port reopened mid-occasion
----------------------------------------

The plan ended an occasion when the count of results matched the count of accepted candidates.

.. table:: L1

   ==========  ========================================================================================
   Case        With candidates arriving slowly, the counts matched between candidates and the port
               reopened, so the next occasion overwrote banks that later candidates still needed.
   Severity    Serious
   Fix         The occasion ends only when the result beat with ``res_tlast`` is accepted, and that
               beat is sent only after the closing candidate beat (interface, section 6).
   Covered by  Run ``slow`` (candidates 15,000 to 20,000 cycles apart, with the next occasion's samples
               waiting). ``scheduler_tb`` (slow candidates during evaluation). ``ingest_tb`` (no beat
               taken between ``samp_tlast`` and the next opening).
   ==========  ========================================================================================

3.2 L2 Samples before configuration
-----------------------------------

The sample port opened as soon as reset ended.

.. table:: L2

   ==========  ========================================================================================
   Case        After reset, samples were taken before the roots and tables were loaded, and the
               occasion was evaluated with stale or zero roots.
   Severity    Serious
   Fix         ``CONTROL.enable``, cleared by a core reset, holds the sample port closed. A core reset
               also clears ``ROOT``.
   Covered by  Run ``phases`` (no sample taken before ``CONTROL.enable``, the port closed after an
               occasion while enable is clear, ``ROOT``, ``CONTROL`` and ``WINDOW`` zero after a core
               reset, tables kept). ``ingest_tb`` (closed until enabled).
   ==========  ========================================================================================

3.3 L3 Reset assertion into the register tree
---------------------------------------------

The reset synchronizer clears its flops asynchronously, and its output fed the synchronous tree.

.. table:: L3

   ==========  ========================================================================================
   Case        An assertion of ``rst_n`` close to a clk edge reached the tree's first register
               unsynchronized, and that register could go metastable.
   Severity    Serious
   Fix         ``reset_root`` adds two plain flops and the root flop after ``reset_sync``, so assertion
               is synchronized too (specification, section 4.8).
   Covered by  ``bank_pair_tb`` (the root rises on the third edge after an assertion in mid-cycle and
               falls on the fifth edge after release, and scan mode takes the reset from the pin). Run
               ``core_reset`` (first transfer on the eighth edge after release).
   ==========  ========================================================================================

3.4 L4 Size and sign of a coarse bin
------------------------------------

The candidate's bin was the only unit in the interface without a definition.

.. table:: L4

   ==========  ========================================================================================
   Case        Without a bin size and sign, the detector and the block could disagree on the phase
               step, and a bin of 139 to 255 had no meaning.
   Severity    Serious
   Fix         A coarse bin is 1/139 of a turn per subcarrier. The bin field is 8 bits, 0 to 138, and
               a larger value is taken modulo 139. Bin b shows as a ramp of minus b/139 turns per
               subcarrier (interface, section 3, and specification, section 2.3).
   Covered by  ``model_tb`` (advance and slope against known path delays). Every top-level run draws
               a tenth of its random bins from 139 to 255. ``fit_tb`` (bins where the advance wraps).
   ==========  ========================================================================================

3.5 L5 Candidates of the next occasion
--------------------------------------

The detector can send the next occasion's candidates while the current one is evaluated.

.. table:: L5

   ==========  ========================================================================================
   Case        Candidates of the next occasion were stored with those of the current one, and jobs
               could start before ingest had written the banks.
   Severity    Serious
   Fix         ``cand_ready`` is low from the closing candidate beat until the occasion ends, and no
               job starts before the last bank write (interface, sections 3 and 6).
   Covered by  Run ``slow`` (the next occasion's first candidate taken only after the occasion ends,
               candidates sent ahead of their samples). Run ``core_reset`` (candidates ahead of the
               samples). ``scheduler_tb`` (a ``last`` that comes after the occasion ended).
   ==========  ========================================================================================

3.6 L6 Responses behind back-to-back requests
---------------------------------------------

A waiting response left the node only in a free slot.

.. table:: L6

   ==========  ========================================================================================
   Case        A master that kept every slot full of requests to the node never received the waiting
               response, and every later request was answered busy.
   Severity    Serious
   Fix         A waiting response leaves in the slot of the next request addressed to the node while
               that request enters the crossing. Busy is answered only while the crossing is occupied
               (interface, section 5.2).
   Covered by  Run ``ring`` (a write among 40 polls in consecutive slots, answered ok before the polls
               stop). ``ring_node_tb`` (a write followed by polls in every slot).
   ==========  ========================================================================================

4 Findings against the hand-off
===============================

4.1 F1 Constraints that need the sign-off installation
------------------------------------------------------

The SoC times the block's ports from the hand-off constraints, without the sign-off installation.

.. table:: F1

   ==========  ========================================================================================
   Case        The views copied the project's SDC files, which source ``/opt/signoff/sdc.tcl`` of the
               sign-off installation and call its procedure ``at_mean_arrival``, so chip integration
               could not read the port budgets. The copy of the final stage's constraints named the
               slow library on its drivers and stopped a fast-corner session (Error 115).
   Severity    Serious
   Fix         The views write each mode's constraints as plain SDC, every budget a number against its
               clock and a reference register, from the hand-off netlist and SPEF at both corners. The
               session runs in the open timer, because the router picked a reference register behind
               a clock gate in shift mode, which the open timer leaves unclocked with ``scan_en`` at 1,
               and every scan port's budget then dropped out without a message. The project's own
               constraints still source the installation's procedures.
   Covered by  ``make handoff-check`` (``scripts/check_handoff_sdc.py``): a bare timer with the kit's
               Liberty, the hand-off netlist, its SPEF and one SDC, against the same session on the
               project's SDC. Worst setup and hold and the slack of every port agree within 2 ps (at
               most 1.25 ps) in both modes, with no warning or error. It failed on a copy with one
               budget 10 ps shorter (``cand_data[3]``) and on the old view SDC.
   ==========  ========================================================================================

4.2 F2 Notch blocked in the abstract
------------------------------------

The SoC places the coarse detector in the notch.

.. table:: F2

   ==========  ========================================================================================
   Case        The hand-off LEF blocked the notch on every layer, 159 obstructions in all, so the
               SoC's placer and router could not use it.
   Severity    Serious
   Fix         Every obstruction is cut back to the L, and the L is stated as a polygon on an OVERLAP
               layer. A supplementary LEF of the hand-off set declares that layer, and it is read after
               the kit's technology LEF, which stays unchanged. The pending row ``abstract_outline`` is
               removed. The outline and the keep-out rule are in the integration notes, section 1.
   Covered by  ``make handoff-check`` (``scripts/check_abstract.tcl``): a fresh session reads the
               technology LEF, the overlap LEF and the abstract, and finds none of the 39,378
               obstructions in the notch, every pin outside it, and the overlap shapes covering exactly
               the L (47,154.6 um2). It failed on the old LEF, with 159 obstructions in the notch and no
               L.
   ==========  ========================================================================================

4.3 F3 Equivalence tool named outside the tool layer
----------------------------------------------------

Only the tool layer names the team's tools.

.. table:: F3

   ==========  ========================================================================================
   Case        The top Makefile's equivalence target and the README named the equivalence tool outside
               the tool layer.
   Severity    Minor
   Fix         The target is renamed to ``make equivalence``, and the tool's name stays in the tool
               layer.
   Covered by  ``make ci``.
   ==========  ========================================================================================

4.4 F4 Coverage outside continuous integration
----------------------------------------------

Continuous integration runs coverage from RTL freeze on.

.. table:: F4

   ==========  ========================================================================================
   Case        Coverage did not run in continuous integration from RTL freeze on.
   Severity    Minor
   Fix         Coverage is added to the sign-off groups of ``make ci``.
   Covered by  The CI run.
   ==========  ========================================================================================

4.5 F5 Hold margin at the fast corner
-------------------------------------

The SoC times the ports of four copies from the fast view, and hold at FF is the block's thinnest
margin.

.. table:: F5

   ==========  ========================================================================================
   Case        Hold at FF is +5.2 ps at sign-off (run 8). Were those paths at the ports, the fast view
               would pass them to the SoC with no margin left for flat timing across the copies.
   Severity    Minor
   Fix         None, because the thinnest paths are inside the block. On the routed database at FF the
               worst hold is 5.3 ps at a scan input and 7.2 ps at SRAM write data, while the ports keep
               at least 17.1 ps (``ring_in_data`` to the ring node's access register). The flow's hold
               repair is left as it is, and the margin of every port group is in the integration
               notes, section 5.
   Covered by  ``make handoff-check`` (``scripts/hold_by_class.tcl``), which fails where a class has
               no timed path or a negative slack, and failed with the hold uncertainty raised to 20 ps.
   ==========  ========================================================================================


5 Review of the release 1.1 plan
================================

Release 1.1 places spare cells, decap and spaced banks in the base, and makes both late changes in
metal only (specification, sections 6.5, 6.6 and 9). Its plan was reviewed before any of it was
built.

5.1 S1 Spares too thin near a change
------------------------------------

A change's cone must stay close to the registers it joins.

.. table:: S1

   ==========  ========================================================================================
   Case        About 1,200 spares spread evenly over some 31,500 um2 of rows would spread the first
               change's 133 cells over a radius of 33 um. Each 20 um detour costs a stage about 26 ps
               at SS, against the second change's own margin of +22.5 ps at global route in release
               1.0.
   Severity    Serious
   Fix         A spare bank stands at the centre of each change's registers and holds one and a half
               times the change's cone, mapped to the spare masters, of every type (specification,
               section 6.5).
   Covered by  Runs 15 and 16: setup and hold of each change before and after, the change's own
               worst paths, and the spares' distance to the cone's registers.
   ==========  ========================================================================================

5.2 S2 Frozen table set up backwards
------------------------------------

Sign-off's frozen check compares a change's layout with its start.

.. table:: S2

   ==========  ========================================================================================
   Case        The layers key freezes the layers that it names, so naming the layers that a change
               may alter fails every rerouted net. cells_added and cells_moved read zero for a change
               made of spares, so goals on them measure nothing.
   Severity    Serious
   Fix         The layers key names the layers that carry power alone and every signal layer that the
               change leaves alone. ``scripts/eco_compare.py`` counts the spares whose connections
               changed, by master, against under 150 gates, 3 flops and 300 instances, and fails on
               any cell added, removed, moved or resized.
   Covered by  The frozen check of runs 15 and 16, and the comparison's failing case recorded in run
               15.
   ==========  ========================================================================================

5.3 S3 Spare flops and the chains
---------------------------------

Spare flops must shift with the chains and hang on the core clock.

.. table:: S3

   ==========  ========================================================================================
   Case        Spare flops added after stitching unbalanced the chains, could join a ``clk`` chain
               while clocked by ``ring_clk`` or a gated leaf, and a held flop stops the tree builder.
   Severity    Serious
   Fix         Spare flops are made before stitching on the ungated ``clk`` net and held only after
               the tree is built (specification, section 8).
   Covered by  The chain trace of every layout stage (16 ``clk`` chains of 604 to 605 flops, each
               flop traced to ``clk``), the scan flush of all 17 chains, and the clock tree's sinks in
               sign-off's clocks check (run 14).
   ==========  ========================================================================================

5.4 S4 A change that does not fit
---------------------------------

The base layers are released before either change is approved.

.. table:: S4

   ==========  ========================================================================================
   Case        A change that did not fit the spares would be found only after the base layers were
               released, and the fallback on all layers removes decap with the fill.
   Severity    Serious
   Fix         Both changes are made and signed off on base 1.1 before it is released, and the spares
               are enlarged until they fit. Decap takes half of each gap, so a change on all layers
               could still place cells in the other half.
   Covered by  SIGNOFF PASS of both changes on base 1.1 in the release run (run 17).
   ==========  ========================================================================================

5.5 S5 Router moves fixed neighbours
------------------------------------

A change must leave every other net's wiring as it was.

.. table:: S5

   ==========  ========================================================================================
   Case        On a routed database the router moves neighbouring wires and clock trunks even when
               they are fixed. In release 1.0 it rerouted 239 nets for 234 touched ones, and a moved
               trunk shifts clock arrival against a hold margin of +5.2 ps.
   Severity    Serious
   Fix         The touched nets are routed in a session of their own, with every other net's wiring
               made special, and their wiring is spliced into the changed DEF
               (``flow/eco_route.tcl``, ``scripts/def_splice.py``).
   Covered by  Sign-off's nets_rerouted equal to the touched nets (goal of each change), and the
               frozen clock tree and layers (runs 15 and 16).
   ==========  ========================================================================================

6 Findings on release 1.0
=========================

6.1 G1 No spare cells
---------------------

.. table:: G1

   ==========  ========================================================================================
   Case        Release 1.0 made each late change with new cells on every layer. The base layers tape
               out before either change is approved, so every such change needs new base masks.
   Severity    Serious
   Fix         Base 1.1 carries 1,411 spare gates in 80 clusters and two banks, 160 spare flops and 82
               tie cells, and both changes take spares alone (specification, sections 6.5 and 9).
   Covered by  Run 14 (the spare figures), runs 15 and 16 (each change with no cell added or moved,
               and base layers frozen), run 17 (release).
   ==========  ========================================================================================

6.2 G2 No decap
---------------

.. table:: G2

   ==========  ========================================================================================
   Case        The fill was plain fillers only.
   Severity    Minor
   Fix         Decap fills half of every free gap before the detailed route (specification, section
               6.6), and its leakage from a SPICE run of each cell is added to the power figure.
   Covered by  Run 14: decap share, DRC and LVS with the decap in place, and the power figure with
               the decap's leakage.
   ==========  ========================================================================================

6.3 G3 Markers between back-to-back banks
-----------------------------------------

.. table:: G3

   ==========  ========================================================================================
   Case        Five router markers lay between the M4 obstructions of banks that stand back to back,
               0.020 um apart where wide M4 needs 0.072 um. Sign-off's decks cannot see them, because
               the SRAMs are black boxes there.
   Severity    Minor
   Fix         Banks that stand back to back keep at least 0.072 um apart (specification, section
               6.3). The rows still fit their spans.
   Covered by  The router's own check in run 14: the markers left are the 28 between the candidate
               pins and the notch's edges, each listed in the run record.
   ==========  ========================================================================================

6.4 G4 Fifth control survivor in the fit
----------------------------------------

.. table:: G4

   ==========  ========================================================================================
   Case        In run 13 a mutant survived that holds the fit's ``state == CORDIC_IDLE`` term at 1
               where a split-band result loads ``beat_root`` and the other beat registers. Had a
               split-band result reached the fit while the CORDIC held an unsent beat, that beat
               would have been overwritten.
   Severity    None: the case cannot occur. A round completes the zoom jobs of at most one
               candidate, so split-band results reach the fit at least one round apart, and a
               finished beat never waits behind an empty result register (specification, section
               4.7).
   Fix         No RTL change. The fit's existing check is split into the labelled assertions
               ``split_pending`` and ``split_idle``, and the netlist is unchanged byte for byte.
   Covered by  ``split_idle`` in every RTL run of the testbench, the ``backpressure`` and ``slow``
               runs giving the longest waits. It fired on a copy in which every beat waited for the
               closing (``fit.sv`` line 378), in both runs. The netlist runs cannot evaluate it,
               because the testbench may not reach inside the block and the register names differ
               between the RTL and the netlists, and sign-off's mutant check simulates its mutants
               without assertions, so the mutant stays listed as a survivor with this reason.
   ==========  ========================================================================================

6.5 G5 Worst paths not recorded
-------------------------------

.. table:: G5

   ==========  ========================================================================================
   Case        No run record named the worst paths. In release 1.0 the worst setup path was the
               lane's complex product, whose final adder is a ripple of majority cells.
   Severity    Minor
   Fix         Each revision's record names its worst setup and hold paths, with start, end, slack
               and what limits them, and each change's record its own worst paths as well.
   Covered by  Runs 14, 15 and 16, and the release run 17.
   ==========  ========================================================================================

6.6 G6 Sign-off runs overran the host's memory
----------------------------------------------

.. table:: G6

   ==========  ========================================================================================
   Case        ``make -j3 signoff`` from a clean checkout on a host with 47 GB and no swap ran the
               three sign-offs side by side, and eco1's was killed for memory.
   Severity    Minor
   Fix         ``make signoff`` runs at most two sign-offs at once, each waiting for a free slot lock
               (``SIGNOFF_SLOTS``). The README states the memory that a run needs.
   Covered by  Runs 14 to 16 and the release run 17, each a ``make -j3 signoff``: the host's used
               memory peaked at 17.3 GB with one sign-off and 30.8 GB with two.
   ==========  ========================================================================================

7 Findings on release 1.1
=========================

A review of release 1.1 against its README, run records and documents found the six cases below,
which release 1.2 closes or lists.

7.1 H1 Window run fails in the four-state simulator
---------------------------------------------------

.. table:: H1

   ==========  ========================================================================================
   Case        The ``window`` run passed in Verilator and failed in the four-state simulator: the second window left the
               slope unchanged, and the writes of WINDOW did not cross the last dump. The block
               returned the model's beat for all 43 result beats, so the bench's own precondition
               failed, not the RTL.
   Severity    Minor. The block was right, and the bench drew a different occasion in each
               simulator.
   Fix         A testbench fault. ``make_occasion(random_root(), random_root(), ...)`` left the order
               of the two draws to the simulator: Verilator evaluates call arguments from the right,
               the four-state simulator from the left, so the roots came out as 73 and 116 in one and 116 and 73 in the
               other. That occasion (one candidate, two paths, window 19) gives slope 128 at windows
               19 and 21, so the sweep had nothing to tell apart. The smallest case is
               ``pair(next(), next())``, which receives 1 and 2 in the four-state simulator and 2 and 1 in Verilator.
               Every draw now stands in a statement of its own. Verilator also passed 0 for a call
               given as a constructor argument, so every occasion's preamble generator started from
               the same state there; the seed is now drawn into a variable first, which changed the
               workload's samples (run 18).
   Covered by  The ``window`` run, kept as the test of the fix, and ``make bench-4state``, which runs
               every run in the four-state simulator from unknown register contents: 10 of 10 pass, and 11 and 12 on the
               late changes' sources. A Verilator build with the draws forced into the four-state simulator's order
               failed with the same two errors at the same times before the fix.
   ==========  ========================================================================================

7.2 H2 No port test of the round start's result term
-----------------------------------------------------

.. table:: H2

   ==========  ========================================================================================
   Case        With ``!result_full`` removed from the scheduler's round start every run passed. The
               old case held each result beat 5,000 cycles, while beats come about 6,672 cycles apart
               with six lanes, so no more than one beat ever waited. Behind the result register only
               the CORDIC registers can hold a beat (specification, section 4.7), so a round started
               while both are full loses a split-band result.
   Severity    Serious (a lost result), had the term been lost. The RTL was right.
   Fix         The ``backpressure`` run ends with one occasion of five candidates taken twice: first
               with results accepted at once, then with the first beat held for
               2 x ceil(18 / LANES) + 2 rounds (17,792 cycles with six lanes), long enough for two
               more candidates to finish. Every beat is compared with the model and must stay stable
               while it waits, and every beat from the third on must leave at least the hold less a
               round and the peak wait later than in the first pass (interface, section 4).
   Covered by  The ``backpressure`` run. On a copy with the term removed it fails at the ports with
               the fit's assertions left out, as sign-off simulates mutants: beat 26 carries index 3
               for 2, one beat never comes, and the held occasion stays open. It passes on the RTL in
               Verilator, with a random start state and in the four-state simulator, and with 20 more seeds in the four-state simulator.
   ==========  ========================================================================================

7.3 H3 Lint warnings outside continuous integration
---------------------------------------------------

.. table:: H3

   ==========  ========================================================================================
   Case        ``make lint`` stopped on three warnings and no continuous-integration job ran it, so a
               new warning could land unseen. The fit and the combine give their assertion enable
               ``checks_armed`` a start value in its declaration and set it in a clocked process
               (PROCASSINIT), and the top reads no bit of ``scan_in`` (UNUSEDSIGNAL).
   Severity    Minor. No result, access or target is affected.
   Fix         No RTL change. The start value is intended, so that a random start state cannot fire
               the assertions before the first reset, and synthesis drops the register. The chains
               are stitched after placement, so the RTL reads no scan input. The three warnings are
               waived in ``lint/waivers.vlt``, each limited to one rule, file and signal and given its
               reason, and ``make ci`` runs ``make lint``, which fails on any other warning. The
               synthesized netlist is unchanged byte for byte.
   Covered by  ``make lint`` in every continuous-integration run, with its case
               ``tests/cases/lint_waiver_limits.sv``, which repeats both waived warnings in a file of
               its own and must fail. A scratch copy of the RTL with an unused signal in the fit
               failed the lint (``Signal is not driven, nor used``).
   ==========  ========================================================================================

7.4 H4 Mutant survivors judged by reading
------------------------------------------

.. table:: H4

   ==========  ========================================================================================
   Case        Sign-off's mutant check left five survivors in the default draw and nine in a second
               draw (``--seed 2``, 22 of 30 caught, below the bar), each judged unobservable by reading
               and random runs only. A third draw (``--seed 3``) left four: its control mutant 90
               starts the zero fill at address 8, and no run had an occasion short enough to read the
               stale words that this leaves.
   Severity    Minor for every survivor but the third draw's 90 and 31, which the bench missed.
   Fix         No RTL change. The ``core_reset`` run ends with an occasion of one sample beat after a
               full one, which catches mutants 31 and 90 of the third draw. Mutants 3 and 30 of the
               second draw are proved equal to the design by the equivalence tool, from reset for the
               block and settled for ``scheduler_step`` (``make mutant-proofs``). The proofs of the
               rest gave no answer in 19 to 24 minutes, but for mutant 98 of the second draw, which
               differs only at a twiddle SRAM's write data while writes are off, and mutant 9 of the
               third, which differs only at lane 4's table enable while the table is idle. Those
               fourteen stay listed as uncaught with their reasons (run 20, README).
   Covered by  The ``core_reset`` run, ``make mutant-proofs`` (which reports ``differs`` for a caught
               ring mutant, so it fails on an observable patch), and the three draws: default 29 of 30
               and 17 of 20, second 22 of 30 and 19 of 20, third 28 of 30 and 20 of 20.
   ==========  ========================================================================================

7.5 H5 No timing repair in the late-change stage
------------------------------------------------

.. table:: H5

   ==========  ========================================================================================
   Case        A late change whose spares miss setup or hold had no repair in the stage. With two cells
               of the first change on cluster c13_00, 87 um from the scheduler's bank, the path from
               ``u_scheduler.entry_started[2]`` to ``u_scheduler.plan_split[0]`` missed setup by
               87.3 ps at SS, and only edits by hand could have mended it.
   Severity    Serious (a missed target)
   Fix         The stage times each change's paths at SS and FF on its extracted layout. A change that
               misses is repaired in metal alone, in up to three passes: a cone cell on a failing
               path moves to a nearer free spare of its master, a long net takes a spare buffer
               halfway, and a failing hold endpoint takes the nearest spare buffer. Every spare taken
               counts against the gate limit, each pass's nets are routed on M2 to M5 and spliced in,
               and the stage fails if the change still misses after the last pass, if no rule
               applies, or if a pass makes a failing figure worse. A change that meets timing is left
               as it was.
   Covered by  Run 19 (``make eco-repair-case``): setup went from -87.3 to +51.6 ps in one pass, hold
               stayed at +68.9 ps on the change, and 130 spares were taken. Both real changes met
               timing before repair and are byte for byte those of run 17. The long-wire rule has not
               improved a path in any trial (run 19, section 4).
   ==========  ========================================================================================

7.6 H6 No measured starting point for power recovery
----------------------------------------------------

.. table:: H6

   ==========  ========================================================================================
   Case        The power recovery that follows release 1.2 had no measured starting point. Sign-off
               gives the total of 95.66 mW and its parts only. Each SRAM view charges 2.69 mW on its
               clock pin whatever ``ce_in`` does, so the 22 SRAMs take 59.18 mW of it although they
               are idle in 8.8% to 10.6% of the run, and gating their enables alone would show no
               saving. The figure averages the whole run of 236,709 cycles, of which the occasion is
               215,946 and the ring loads 18,278.
   Severity    Minor
   Fix         No design change. Run 18 records base 1.1's power by unit, SRAM and buffer class, each
               SRAM's read and write share and the workload's phases, on release 1.2's testbench
               (95.62 mW, since the workload's samples changed with H1). Monitors bound in from files
               outside the testbench's list measure them, and the enable counts are checked against
               sign-off's own activity of the final netlist.
   Covered by  Run 18 and ``make power-breakdown``, which stopped with an error when one table's read
               count was lowered by 1,000 and when another revision's per-instance table was paired
               with the base's report.
   ==========  ========================================================================================


8 Findings on the power recovery of release 1.3
===============================================

The plan of release 1.3, which gates the SRAMs' clocks after run 18, was checked against the read
pipeline, the clock tree and the sign-off runs before and after the change. Seven cases came out of
it (P1 to P7). Each row names the test or run that shows it.

.. table:: P1 to P7

   ====  ===============================================  ============================================
   Row   Case and fix                                     Shown by
   ====  ===============================================  ============================================
   P1    A gate window taken from the slot and round      The lane assertion ``bank_loaded``, the
         counters would close before the pipeline's late  ``last_words`` and ``round_gap`` cases of
         reads: banks are read two edges after the tick,  ``tb/unit/sram_gates_tb.sv`` (``make
         so a slot's last words fall in the next slot,    unit-gates``), and the faults
         and tables three edges after it, so a job's      ``bank_slot_early``, ``bank_slot_late`` and
         last reads fall in the next round. Each enable   ``read_request_job_registered`` of ``make
         is the SRAM's own CE, decoded from the read      gate-cases``, which every case catches
         pipeline's registers (specification, 5.2).
   P2    A gate in place of the SRAM pin's driver would   Run 22: clock-pin slew 38.2 ps at TT, hold
         drive the pin with about 170 ps of slew, and     +8.2 ps at FF, gate offset 15.6 to 44.0 ps
         any gate delays the SRAM's clock against its     at SS and 4.2 to 21.8 ps at FF (``make
         registers. The gate stands ahead of a copy of    sram-gate-offset``), worst hold into an
         the nearest register leaf's buffer, and hold     SRAM input +9.6 ps on the flow's extraction
         repair covers the offset at the SRAM inputs.
   P3    No run of the shipped netlist opens every gate,  Run 23 (``make drop-assumption``): 2.69% on
         so sign-off's drop on the workload no longer     VDD and 2.01% on VSS at 92.26 mW, beside
         shows the specified SRAM load. A copy of the     2.35% and 1.77% on the workload
         base layout with only the gates' enables held
         high gives it.
   P4    Banks have no read path from the register ring,  Specification, 5.2, and the ``ring_table``
         so only the tables' enables carry ring terms.    case with the faults ``table_gate_no_write``
                                                          and ``table_gate_no_read``
   P5    At six lanes a bank's six slots are consecutive  The ``last_words`` case, 36 of whose
         modulo 16, and for banks 0 to 4 they wrap past   576 last-word reads fall at a round end
         the end of the round.
   P6    The read network's saving comes from the SRAM    Run 23: the 22 SRAM gates take 0.032 mW and
         gates. Gating the bank pairs' read registers     the banks' clock edges 14.58 mW. The read
         as well would save under 1 mW, so it was not     registers load only after their own bank's
         done.                                            read, which the RTL gives without a gate
   P7    The top-level testbench is held unchanged in     ``make gate-cases``: each of the eight
         this release, so a survivor of the new enable    faults fails the case that it names. In run
         logic cannot get a new top-level run. The unit   22 no survivor of sign-off's draw lies in
         testbench answers it.                            the enable logic
   ====  ===============================================  ============================================

9 Findings on the 1.1 GHz grade
===============================

The plan of release 1.4, which closes the block at 0.909 ns, was checked against the read pipeline,
the late changes' paths, the floorplan and the drop before the grade's RTL was changed. Eight cases
came out of it. They are numbered F1 to F8 within this section, apart from the hand-over findings
of section 4. Each row names the test or run that shows it.

.. table:: F1 to F8 of the grade

   ====  ===============================================  ============================================
   Row   Case and fix                                     Shown by
   ====  ===============================================  ============================================
   F1    A table word register with a phase pipeline one  The lane's RTL is unchanged in the grade,
         stage longer would pair each subcarrier's data   because its paths met at 0.909 ns in the
         with the twiddle of two subcarriers before. The  trial (run 26, +28.9 and +83.7 ps). The
         twiddle must keep meeting the data on the read   locked testbench, ``lane_tb`` and the gate
         network's edge, and a fifth edge is taken on     bench's table cases pass on the grade's RTL
         both sides together.
   F2    eco2's path into ``truncated`` had no base       Run 26: -56.3 ps with eco2's patch on the
         margin at 0.909 ns. The combine takes            trial. Run 28: +43.8 ps on base 1.4 on the
         ``WINDOW`` through its own register, and         flow's extraction, and eco2's sign-off
         placement holds 100 ps more setup on the
         truncated registers.
   F3    eco1's path into the plan needs 20 ps from the   Run 26: +12.2 ps on the trial. Run 28:
         base, with no register in its eligibility        +72.7 ps on base 1.4 on the flow's
         path. Placement holds 75 ps more setup on the    extraction, and eco1's sign-off
         plan registers.
   F4    The fixed die leaves about 300 um2 for the       Floorplan check on base 1.4: 46.3% of the
         grade's registers and upsizing. The ingest uses  44,913 um2 core, within 46.5%
         16-flop root copies and no per-stream state.
   F5    Tightening M9 would leave straps unfed or        ``make drop-assumption`` and sign-off's
         double the SoC's connections in the model. M9,   drop on base 1.4 against 3% per rail, with
         its pitch and its feed points stay, and M7 and   the feed list unchanged (runs 27 and 29)
         M8 go from 20 um to 10 um.
   F6    The crossing and reset maximum delays gave one   Constraints, 909 ps in both modes, and the
         core period of 1.0 ns as their reason. They      specification, section 5.1
         now follow the functional period.
   F7    The power goal of 72 mW is 0.8% tighter than     Run 27: power on the workload at 0.909 ns
         release 1.3's energy per cycle at 1.1 GHz.
   F8    The held-open drop reaches about 2.99% on VDD    Run 29 (``make drop-assumption``)
         without grid work, so the grid work is needed.
   ====  ===============================================  ============================================

10 Findings on the hold and buffer recovery of release 1.5
==========================================================

The plan of release 1.5 recovers hold cells and repair area in the layout alone, with the RTL,
ports, function, schedule, die, macros, pins, grid, spares and decap unchanged. It was checked
against the counts of base 1.4 and the trials of run 31. Four cases came out of it (B1 to B4).
Each row names the test or run that covers it.

.. table:: B1 to B4 of the recovery

   ====  ===============================================  ============================================
   Row   Case and fix                                     Covered by
   ====  ===============================================  ============================================
   B1    Chains sorted by clock arrival add scan wire,    Hold cells by endpoint class in runs 31 and
         and two flops of equal arrival on different      32 (``make cell-count``, ``make
         leaves are still not safe for hold at FF. The    hold-buffers``), and sign-off's shift hold
         chains keep location order, with each leaf's     in run 32
         flops together (specification, 8.1). A hop
         that fails hold takes one hold cell, or a
         lockup latch on the launching leaf where no
         single cell covers it (specification, 8.2).
   B2    A later clock on the SRAM feeders moves shift    Sign-off's hold at SS and FF in both modes
         hops, the port registers and skew. Latencies     and its port skew in run 32, and the gate
         are planned per group at both corners, and the   offset table (``make sram-gate-offset``,
         input paths were read first (run 31, ``make      specification, 5.2 and 5.3)
         sram-feeder-read``), so the lanes' table
         address registers keep their arrival. A chain
         enters a late group through one hop, with one
         hold cell or a lockup latch, and no chain
         starts or ends on a late register.
   B3    A count of hold cells alone can be met with      The cell-area table of run 32 against that
         larger cells or with delay in the clock path.    of run 31 (``make cell-count``)
         Area decides, and lockup latches and the clock
         cells of planned latency are counted with the
         hold cells.
   B4    Spare flops were held right after the tree, so   ``make scan-flush-final`` and the chain
         a reorder after it would have left them in the   check in run 32
         stitched order, and a flush of the placed
         netlist alone would not see the final order.
         The chains are ordered before the spare flops
         are held, each stage writes its chain file and
         traces every chain, and the scan flush also
         runs on the routed netlist.
   ====  ===============================================  ============================================

Two points are not done. The gate offset is not within a few picoseconds. The SRAMs are clocked
7.1 to 67.6 ps before the registers of their part of the tree at FF in base 1.5 (specification,
5.2), and no delay cell tunes each SRAM to its registers. A read of the paths of a base 1.5
candidate's 797 register-data and logic hold buffers found 436 of them on paths whose FF slack exceeds their delay
plus the 5 ps margin (run 31, section 6), and no pass takes them out.

11 Findings on the clock plan of release 1.6
============================================

The plan of release 1.6 sets the clock structure from the data flow, with the RTL, ports, die,
macros, pins, grid, spares, decap and scan order of release 1.5 unchanged. It was checked against
the clock counts of base 1.5 and the trials of run 35. Five cases came out of it (K1 to K5). Each
row names the test or run that covers it.

.. table:: K1 to K5 of the clock plan

   ====  ===============================================  ============================================
   Row   Case and fix                                     Covered by
   ====  ===============================================  ============================================
   K1    An SRAM row of its own gives the SRAMs a macro   The clock group report, section 4 (``make
         tree, which the specification forbids, and       clock-groups``), with each SRAM's gate net
         parts each SRAM from its feeders at the trunk.   and level, in runs 35 and 36
         Each SRAM hangs on its own pair's or lane's
         branch of the tree, at a stated level above
         that group's leaves (specification, 5.3).
   K2    An offset from the feeders' mean with a          The SRAM table of the clock group report at
         two-sided band leaves half the band short        FF and SS, and the SRAM-input hold buffers
         against the earliest feeder, and a delay cell    by SRAM (``make hold-buffers``), runs 35
         can only make an SRAM later. The offset is a     and 36
         one-sided floor against the earliest
         short-path feeder, taken from the hold slack
         at the SRAM's inputs with the constraints'
         uncertainty and derates. The gate takes the
         lowest level that reaches the floor plus an
         aim, and trim buffers behind it bring the SRAM
         down to the aim. Each table has two rows, one
         for its lane's address registers and one for
         the ring node's write registers.
   K3    Separate subtrees add OCV to hold between        ``make hold-leaf-pairs`` on base 1.5 and
         exchanging groups and to eco2's path. Two        base 1.6, the register-data and logic hold
         hand-built trunks with a subtree for each        count, the unshared delay of section 3 of
         group parted the lanes from the combine near     the clock group report and the late-change
         the root and added 155 pre-repair hold           margins (runs 35 to 37)
         violations on that exchange alone (run 35,
         trials A and B). The builder's tree, which
         times its branches against the data paths,
         stays, with the unshared delay of each
         exchanging pair limited at FF.
   K4    Taps matched at one corner drift at the other,   Port skew at FF and SS in the clock group
         against 8.9 ps of port-skew headroom. Trial B    report, section 5, and sign-off's clocks
         matched its groups at FF within 4.5 ps and       check, runs 36 and 38
         spread them over 36 ps at SS. Port-path groups
         are held near the mean arrival at FF by trim
         buffers ahead of their unit gate, and their
         registers' offsets are reported at both
         corners.
   K5    The gated workload's drop does not show the      ``make drop-assumption`` on base 1.6 and
         requirement's SRAM power.                        the release table of the README (run 37)
   ====  ===============================================  ============================================
