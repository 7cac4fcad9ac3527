===============================
Elster-PRACH specification
===============================

1 Design
========

Elster-PRACH refines the timing of PRACH preamble detections for one 100 MHz carrier of a 5G NR
base station. It stores one occasion of short-preamble subcarriers (16 beam streams of 139
subcarriers) multiplied by the conjugate Zadoff-Chu references of two roots. For each of up to 32
coarse candidates from the detector it evaluates a zoom transform around the candidate's bin and
returns a timing advance in sixteenths of a coarse bin. The ports, beats and registers are given in
the Elster-PRACH interface document. This document gives the arithmetic, the schedule and the
structure that the RTL and the reference model share.

The block is one level, ``elster_prach``, closed flat at 1.1 GHz (clk at 0.909 ns) at the slow
corner (SS, 0.63 V, 100 C). Its parameter ``LANES`` sets the number of chirp-z lanes and is 6 (section 4.1).

2 Arithmetic
============

All values are two's complement unless called unsigned. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity. round(x) is the nearest integer, halves away from zero.

2.1 Ingest products
-------------------

For root r with root value u_r (register ``ROOT``) and subcarrier k, the reference index is

    n_r(k) = (u_r * k * (k + 1) / 2) mod 139

and the reference is read from a constant table of 139 entries,

    c(n) = round(32767 * cos(2 pi n / 139)),  s(n) = round(32767 * sin(2 pi n / 139)).

With the sample x = (xi, xq) of 16 bits each, the product with the conjugate reference is

    pi = (xi * c - xq * s) >>> 20,   pq = (xi * s + xq * c) >>> 20.

The full sums fit 32 bits and the results fit 12 bits with no saturation, because
abs(x) * 32767 <= 2^15 * sqrt(2) * 32767 < 1.52e9, which is 1,448 after the shift.

2.2 Bank words
--------------

Stream s writes bank s. The word at address k holds subcarrier k of both roots.

.. table:: Bank word

   ======  ================
   Bits    Field
   ======  ================
   11:0    pi of root 0
   23:12   pq of root 0
   35:24   pi of root 1
   47:36   pq of root 1
   63:48   zero
   ======  ================

Words 139 to 255 are never written or read.

2.3 Jobs and phase steps
------------------------

A candidate of bin b (taken modulo 139, so b' = b - 139 for b of 139 and more) gives 17 zoom jobs at
offsets m = -8 to 8 and one split-band job at the offset m* of greatest power. A job of offset m
evaluates the frequency index

    j = (8 * b' + m) mod 1112,

which is j / 1112 turns of phase per subcarrier. Its 24-bit phase step is

    step = round(j * 2^24 / 1112) = floor((j * 2^22 + 139) / 278),

which never ties, because 139 is odd. The phase of subcarrier k is phi(k) = (k * step) mod 2^24,
built up by a 24-bit accumulator from phi(0) = 0.

A coarse bin is 1/139 of a turn of phase per subcarrier. Bin b shows in the products as a ramp of
minus b/139 turns per subcarrier (interface, section 3), which the twiddle of the job at m = 0,
j = 8 * b', turns back to zero.

2.4 Twiddle table
-----------------

Each lane's table holds 256 entries. Entry i holds the cosine C (bits 15:0) and sine S (bits 31:16),
16 bits each, of the angle (i + 0.5) * pi / 1024, the centre of the i-th of 256 equal steps of the
first octant. Software loads the tables over the ring. The expected contents are
C = round(32767 * cos((i + 0.5) * pi / 1024)) and S = round(32767 * sin((i + 0.5) * pi / 1024)), but
the block uses whatever was written. The twiddle of phase phi takes the octant o = phi[23:21] and the
index i = phi[20:13], reads entry a = i for even o and a = 255 - i for odd o, and folds it as below.

.. table:: Octant fold

   =====  ======  ======
   o      w_re    w_im
   =====  ======  ======
   0      C       S
   1      S       C
   2      -S      C
   3      -C      S
   4      -C      -S
   5      -S      -C
   6      S       -C
   7      C       -S
   =====  ======  ======

The negation is exact, so an entry of -32768 folds to +32768. The lane's fold is therefore 17 bits
wide and its products 12 by 17 bits, and the reference model negates in full precision too.

2.5 Lane sums
-------------

A lane multiplies the product p = (pi, pq) of its job's root with the twiddle w = (w_re, w_im) and
accumulates in two 36-bit registers:

    acc_re += pi * w_re - pq * w_im,   acc_im += pi * w_im + pq * w_re.

A zoom job dumps the sum over k = 0 to 138 in each slot. A split-band job dumps the lower half
(k = 0 to 69) and then the upper half (k = 70 to 138), and the phase accumulator runs on across the
halves. No sum can overflow, because abs(p) * abs(w) < 2^11.5 * 2^15 and 139 of them stay below 2^34.

2.6 Combine
-----------

The combine takes every dump d (36 bits, real and imaginary alike) through one 12-bit window:

    t = (d >>> w)[11:0],

with w from the register ``WINDOW``. A half is out of range where its shifted value does not fit
12 bits, that is where (d >>> (w + 11)) is neither 0 nor -1. A dump with either half out of range
sets ``STATUS.overflow``, and split-band dumps count like all others.

For a zoom job the power summed over the 16 streams is P = sum(t_re^2 + t_im^2), unsigned, at most
2^27. For a split-band job, with L the lower and U the upper half of one stream, the cross product
summed over the streams is

    X_re = sum(U_re * L_re + U_im * L_im),   X_im = sum(U_im * L_re - U_re * L_im),

29 bits each.

2.7 Fit
-------

The peak m* is the offset of greatest P over m = -8 to 8, the lowest offset on a tie. With
P_l = P(m* - 1), P_0 = P(m*), P_r = P(m* + 1) and D = 2 * P_0 - P_l - P_r, the parabolic
correction f in sixteenths of a bin is

- +1 where D > 0 and 2 * (P_r - P_l) >= D,
- -1 where D > 0 and 2 * (P_l - P_r) >= D,
- 0 otherwise, and always at m* = -8 or m* = 8.

The timing advance is

    advance = (16 * b' + 2 * m* + f) mod 2224.

The split-band slope is the angle of X in 1/4,096 of a turn, found by the CORDIC below on 31-bit
registers x, y and a 17-bit angle z in 1/65,536 of a turn.

1. If X_re < 0, then x = -X_re, y = -X_im and z = 32768. Otherwise x = X_re, y = X_im and z = 0.
2. For i = 0 to 13, if y >= 0, then (x, y, z) = (x + (y >>> i), y - (x >>> i), z + T[i]).
   Otherwise (x, y, z) = (x - (y >>> i), y + (x >>> i), z - T[i]).
3. slope = ((z + 8) >>> 4)[11:0].

T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, which is
round(65536 * atan(2^-i) / (2 pi)).

With lower and upper halves centred 69.5 subcarriers apart, a slope of a corresponds to a residual
delay of -a / 128 sixteenths of a bin from the split-band job's point m*, which does not include the
parabolic correction f. A consumer can therefore refine the timing to

    (16 * b' + 2 * m* - a / 128) mod 2224,

which replaces the advance, because taking a / 128 off the advance would count f twice.

3 Schedule
==========

A job is one zoom point, or the split-band point, of one candidate, evaluated on every stream. A
lane spends one slot of 139 cycles on each stream and one round of 16 slots (2,224 cycles) on a job.
All lanes start their jobs together, and in slot t lane j reads stream (t + j) mod 16, so no bank is
read by two lanes in one cycle. The bank address k is one broadcast value, and each lane's bank
select is constant for a slot.

The scheduler issues candidates in arrival order. Jobs are ordered as the 17 zoom jobs of a
candidate, offsets -8 to 8, followed by its split-band job. A round takes the next LANES ready jobs
in that order, lane 0 first, so a split-band job that waits for its peak lets the zoom jobs of the
next candidate go ahead. Ready split-band jobs go out first, in the order of their candidates'
store index. In the base design at most one of them is pending at a time. A lane with no job in a
round gets zero step, tag, root and split. A round starts when

- the phase is evaluation,
- no result beat waits in the result register,
- its layout is finished,
- at least one job is ready, and
- the round is full, or no split-band job is due (a candidate whose zoom jobs have all been issued
  and whose peak is not yet known).

A round starts on the edge at which the scheduler's address register takes k = 0 of its first slot
(edge 0 of section 4.3). The next round is laid out one lane per cycle while the current one runs,
and a round start, a peak or a change of the next candidate to start lays it out again. A layout of
a round of J jobs takes J + 8 cycles (LANES + 8 for a full round), from the end of the cycle in
which its cause is seen to the earliest edge 0 of its round. A candidate is stored on the edge after
the one that accepts its beat, and every round that starts on edge S + 2 or later takes a candidate
stored on edge S into account. A candidate accepted on edge A that becomes the next one to start
moves a round that would start on edges A + 3 to A + LANES + 9 to edge A + LANES + 10 (A + 16 at six
lanes), and a peak delays the next round likewise. A candidate that does not change the next one to
start moves nothing. Rounds otherwise follow each other without a gap. Each accumulator loads its
first product in the cycle of the previous dump.

32 candidates make 576 jobs. The first 575 fill ceil(575 / LANES) rounds, and the last split-band
job needs one round of its own. The table below gives the resulting occasion length for each
accepted lane count.

.. table:: Throughput against the limit of 450,000 cycles

   =====  ======  =======  =====
   LANES  Rounds  Cycles   Share
   =====  ======  =======  =====
   3      193     429,232  95%
   4      145     322,480  72%
   5      116     257,984  57%
   6      97      215,728  48%
   =====  ======  =======  =====

The workload run of the testbench measures 215,946 cycles at six lanes. The 218 cycles above the
table are the last split-band job's wait for its peak and the latency of the pipelines.

4 Units
=======

The block is built from the modules below.

.. table:: Units

   ==============  ==========================================================================
   Module          Function
   ==============  ==========================================================================
   ingest          Port register, stream counts, reference tables, products, bank writes,
                   zero fill
   bank_pair       Two banks, their shared address register and two read registers
   scheduler       Candidate store, occasion phase, job order, round timing, bank address,
                   phase steps
   lane            32:1 bank and root select, phase accumulator, octant fold, twiddle table,
                   complex multiply and accumulate, dumps
   combine         Window, overflow flag, snapshot, one multiplier, sums over streams
   fit             Peak search, parabolic correction, CORDIC, result register
   ring_node       Ring hop, crossing to the core clock, register file
   sram_bank       Wrapper of the 256x64 bank SRAM
   sram_twiddle    Wrapper of the 256x32 table SRAM
   clock_gate      Wrapper of the integrated clock gate
   sync_bit        Two-flop synchronizer
   reset_sync      Reset synchronizer, asynchronous assertion
   reset_root      Two plain stages and the root of the reset tree
   ==============  ==========================================================================

4.1 Lane count
--------------

The lane count is the one whose synthesized cell count comes nearest 50,000. Trial synthesis at the
slow corner gave the counts below, the SRAMs included.

.. table:: Trial synthesis

   =====  =======  =====
   LANES  Cells    SRAMs
   =====  =======  =====
   3      34,090   19
   4      38,768   20
   5      43,371   21
   6      48,108   22
   =====  =======  =====

``LANES`` is therefore 6, and the block holds 22 SRAMs. The design assumes at most eight lanes,
because the lane fields of ``SNAP_SEL`` and ``TABLE_SEL`` are three bits wide.

4.2 Ingest
----------

A sample beat goes from the port register through the stream count, the reference index, the
reference table and the products to the bank write. A beat accepted on edge E drives the bank-write
outputs (``bank_we``, ``bank_waddr``, ``bank_wdata``) from edge E + 8. Each stream count is read and
advanced in the same cycle, so beats of one stream on consecutive edges need no forwarding.

The reference index is u k (k + 1) / 2 mod 139, formed in stages 2 to 5 of that pipeline. The
quotient by 139 is floor(u t 30175 / 2^22) for the triangle value t, exact for every 8-bit u. The
ingest keeps its own copies of ``ROOT`` and of u times 30175 on the free clock, one edge behind the
register, and stage 3 multiplies the scaled root by each half of t so that the quotient's sum falls
in stage 4. A write of ``ROOT`` is refused from the second edge after an occasion's first beat, and
stage 3 takes the copies on the third, so every beat sees the roots that it would see without them.

The register of ``samp_tready`` takes ``samp_tvalid`` and ``samp_tlast`` straight from the pins, so
that the port closes on the edge that accepts the TLAST beat. The ``started`` pulse is high in the
cycle after the edge that accepts the occasion's first beat.

After the TLAST beat the pipeline drains, and the zero fill then writes addresses 0 to 138, one a
cycle, into every bank whose stream is short of that address. The ``done`` pulse and the short-stream
error come with the last fill write (address 138), and ``STATUS.phase`` becomes 2 on the next edge.

4.3 Read pipeline
-----------------

Counted in rising edges of clk from the scheduler's address register (edge 0), the word at bank
address k reaches the lanes as follows.

.. table:: Read pipeline

   =====  ============================================  ====================================
   Edge   Register that captures                        Path into it
   =====  ============================================  ====================================
   1      Pair address register                         Broadcast to the eight pairs
   2      SRAM address latch                            SRAM setup
   3      Bank read register                            SRAM clock to output
   4      Lane input register                           Wire and 32:1 select over 24 bits
   =====  ============================================  ====================================

The scheduler's tick signals (valid, k = 0, k = 69, k = 138, first tick of a round, slot) are
registered together with the address, at edge 0. A lane delays them to meet its data. Its twiddle
for subcarrier k is in its fold register at edge 4 too, so the multiplier takes p(k) and w(k) in the
same cycle.

A bank write takes the pair's shared address register, and a read requested in the same cycle is
dropped. Writes end with ingest and reads start after the last bank write, so the two never meet
in normal operation.

Lane L reads bank (slot + L) mod 16, so a tick reads only the banks of the lanes that hold a job in
that round. The top level decodes a read request for each bank from the lanes' accepted ticks, and
the pair registers it at edge 1 for each of its two banks. A bank's SRAM is enabled and clocked
only at the edges where it is read or written (section 5.2), and its read register loads only at
the edge after its own read. An assertion in each lane fails if the bank that its select register
picks did not load its read register on that edge.

4.4 Scheduler
-------------

The scheduler registers each candidate beat and applies the closing and drop rules of the interface
(section 3) on the next edge. The register of ``cand_ready`` takes ``cand_valid`` and the beat's last
bit straight from the pins, so that the port closes on the edge that accepts the beat with last.
The closing state goes to the fit (``closing_seen``) only in phase 2, so an empty occasion cannot end
during ingest. The count of stored candidates (``accepted_count``) goes to the fit as well.

4.5 Lanes and tables
--------------------

A lane takes its job inputs (valid, root, split, step and tag) only at the tick that carries
``tick_round_first``, and that tick's ``job_valid`` decides whether the lane works in the round. The
scheduler may change the inputs while the previous job drains.

A lane's ``dump_valid`` is high for one cycle, on the eighth rising edge after the tick that closes
the sum (k = 69 in a split-band job, or k = 138). The dump and its fields then hold until the next
dump.

The lane's own table read wins the table SRAM. A ring read or write of the table in a cycle in
which the lane reads it is dropped. With ``tbl_re`` and ``tbl_we`` in the same cycle the write is
made and the read returns the old word. The ring accesses the tables only outside evaluation, so the
lane's reads never meet them in normal operation.

4.6 Combine
-----------

The combine keeps one dump buffer entry per lane and serves the lowest waiting lane, in two steps
for a zoom dump or a lower half and four for an upper half. The halves pass through the window
register and then the one multiplier, whose products add into the lane's sums. A lower half is only
stored, for the cross products of its upper half. A dump carries no job kind, so a dump that is not
a lower half counts as an upper half if the same lane sent a lower half earlier in the slot.

The window takes ``WINDOW`` through a register of its own on the free clock, one edge after the
register, so that the ring's wire stays out of the shift. ``WINDOW`` is written between occasions.

``overflow`` pulses once for each dump that has either half out of range. The snapshot register
loads one cycle after the combine takes the dump of the lane and stream named by ``SNAP_SEL``, and a
core reset clears it.

A job result leaves the combine at most 4 * LANES + 6 cycles after its last dump.

4.7 Fit
-------

The fit searches the peak as the zoom results of a candidate arrive, m = -8 first. ``peak_valid`` is
high two cycles after the result of m = 8 and gives m* to the scheduler. A split-band result runs
through the 14 CORDIC steps, and its result beat is ready 17 cycles after that result.

The beat that would complete the count of stored candidates waits in the CORDIC registers until
``closing_seen`` is high or ``accepted_count`` grows (interface, section 4). The empty beat is
loaded when ``closing_seen`` is high, ``accepted_count`` is 0 and no beat has been loaded in the
occasion.

``occasion_end`` is a registered pulse, high in the cycle after the edge that accepts the beat with
``res_tlast``. In that cycle ``closing_seen`` still belongs to the ended occasion, so the fit ignores
it until it has seen it low, to avoid a second empty beat.

A split-band result always finds the CORDIC idle. A round holds at most LANES zoom jobs, consecutive
in the job order and fewer than the 17 of a candidate, so each round completes the zoom jobs of at
most one candidate. The first round laid out after that candidate's peak takes its split-band job
ahead of every zoom job, so no two split-band jobs share a round, and their results reach the fit at
least one round (2,224 cycles) apart, against 17 cycles of CORDIC steps.

A beat stays longer in the CORDIC registers in two cases only. The beat that would complete the
occasion waits for the closing, but then every other stored candidate has its beat and no split-band
job is left. Any other beat waits for the result register alone and is loaded in the cycle in which
the beat ahead of it is accepted, so the register is never empty while such a beat waits. No round
starts while the register is full. When the round that carries the next split-band job starts, no
finished beat is therefore waiting, and the previous split-band result, if it has not yet passed the
CORDIC steps, will find the register empty, because only the CORDIC fills it while candidates are
stored. A core reset clears the scheduler, the lanes, the combine and the fit in the same cycle
(section 4.8). An assertion in the fit checks that ``state`` is ``CORDIC_IDLE`` whenever
``split_valid`` is high, in every run of the testbench on the RTL.

4.8 Resets
----------

Each domain's reset passes through a ``reset_sync`` (two flops, asserted asynchronously, released on
the second edge), then a ``reset_root`` (two plain flops and the root flop, so assertion is
synchronized too), and then one register in each unit. Every core register therefore enters and
leaves reset in the same cycle. Only the ``reset_sync`` flops use an asynchronous reset, and
``scan_mode`` bypasses them. Each clock gate's enable is forced on while its unit's reset copy is
high. Each ready or valid output is the AND of its register and the inverse of its unit's reset copy.

Both clocks must run while either reset is low. In functional use ``clk`` must run continuously,
and ``ring_clk`` may stop only while no access is in the crossing and no response waits. An
assertion of ``rst_n`` reaches the root flop after the third rising ``clk`` edge and the unit copies
after the fourth, so a reset without clock edges clears only the synchronizer. The same holds for
``ring_rst_n`` and ``ring_clk``, and the ring side of the crossing learns of a core reset only
through its synchronizer on ``ring_clk``.

5 Clocks
========

The block has the two clocks below.

.. table:: Clocks

   =========  ========  ===============================================
   Clock      Period    Domain
   =========  ========  ===============================================
   clk        0.909 ns  Everything but the ring side of the ring node
   ring_clk   10.0 ns   Ring hop and the ring side of the crossing
   =========  ========  ===============================================

The two clocks are asynchronous. The crossing carries one register access at a time with a
four-phase request and acknowledge, each through a two-flop ``sync_bit``, plus the core's reset
state into the ring domain. The address, data and read-data registers of the crossing take no
reset. The core captures address and data when it first sees the request, and after a core reset
it waits to see the request low before it takes a new one.

In the layout the SRAMs are clocked ahead of the registers that feed them, each by an offset that
its input hold sets (section 5.4). The tree's groups are planned in section 5.3.

5.1 Constraints
---------------

Both modes use 30 ps of setup and 10 ps of hold uncertainty on both clocks. The maximum delays
below are one functional core period in both modes. The grade's core period (909 ps) is set once,
in a constraints file of its own that both modes read, so these delays follow clk's period. The
port budgets are those of the Elster-PRACH integration notes, section 5. The scan ports of chains 0
to 15 are timed on ``clk`` and those of chain 16 on ``ring_clk``. The exceptions and derates below
hold in both modes, and no clock groups are set, so the crossing stays timed.

.. table:: Exceptions and derates

   ====================  ==============================  ============================================
   Path or cells         Constraint                      Reason
   ====================  ==============================  ============================================
   rst_n to reset_sync   Maximum delay 909 ps, no hold   One core period keeps the reset net short.
                         check                           Asynchronous assertion has no hold need.
   ring_rst_n to         Maximum delay 909 ps, no hold   As for rst_n
   reset_sync            check
   ring_clk to clk       Maximum delay 909 ps, no hold   A held word settles at least one clk period
                         check                           before the far side's synchronizer sees the
                                                         request. The clocks have no phase relation.
   clk to ring_clk       Maximum delay 909 ps, no hold   As for ring_clk to clk
                         check
   SRAM cells            10% derate of cell delay        Their views are typical only
   Other cells, nets     5% derate                       On-chip variation
   ====================  ==============================  ============================================

5.2 SRAM clock gates
--------------------

The SRAMs' views charge 1.345 pJ at every clock edge, whatever CE does, so each SRAM is clocked
through an integrated clock gate of its own (``u_clock_gate`` in ``sram_bank`` and
``sram_twiddle``). Its enable is the SRAM's CE, which comes from registers, so the gate passes
exactly the edges at which the SRAM samples CE high. Its test enable is ``scan_en``, which opens
every gate during scan shift. The change was made after the RTL freeze of release 1.2, because the
power breakdown of the workload (run 18) showed 59.2 mW, 62% of the block's power, on the SRAMs'
clock pins at every cycle, while a round reads each bank in only 6 of its 16 slots.

.. table:: SRAM clock gates

   =============  ===================================  ================================================
   SRAM           Gate enable                          Edges at which the gate opens
   =============  ===================================  ================================================
   Bank n         Pair's write enable of bank n, or    One edge after each bank write of ingest. In a
   (pair n/2,     its read enable of bank n, both      round, edge 2 after each tick at which a lane L
   bank n mod 2)  registered at edge 1                 with a job has (slot + L) mod 16 = n
   Table of       Lane's term at edge 2, ring table    Edge 3 after each tick of the lane's job, and
   lane L         write, or ring table read of lane L  the edge after each ring table write (every
                                                       table) or read (the selected table)
   =============  ===================================  ================================================

Because banks are read two edges after the tick, the last words of a slot are read in the first
cycles of the next slot, and the tables' reads of a job's last ticks fall in the next round. The
enables are therefore decoded from the read pipeline's registers, not from the slot or round
counters. At six lanes a bank is read in six consecutive slots modulo 16 (slots n - 5 to n), and
for banks 0 to 4 these wrap past the end of the round. Banks have no read path from the register
ring. With every lane busy a bank is clocked in 834 of a round's 2,224 cycles and a table in all
of them.

In the layout each gate hangs on its own pair's or lane's branch of the clock tree and is set
against the hold floor of its SRAM's inputs (section 5.4).

5.3 Clock plan
--------------

The router's tree builder makes one tree for each clock from the clock pin, under a skew bound of
30 ps, and times its branches against the data paths as it goes. The layout script
(``flow/clock_tree.tcl``) finds every sink by query and places the SRAM clocks on that tree. Every
``clk`` sink belongs to one group of the table below: a register by its instance name, a spare
flop or reset synchronizer by the group of the nearest named register, and a lockup latch by the
group of the register that launches into it. The groups and their measured and planned figures in
base 1.6 are as follows (run 36, ``make clock-groups`` on the flow's extraction). Insertion delay is
the mean arrival at the group's registers, and skew is the spread of those arrivals.

.. table:: Clock groups of clk in base 1.6

   ===========  =========  =====  =====  ======  ==============  ==============  ===========
   Group        Registers  Gates  SRAMs  Region  Insertion, FF   Insertion, SS   Skew, FF/SS
   ===========  =========  =====  =====  ======  ==============  ==============  ===========
   ingest       1,107      1      0      west    177.1 ps        294.3 ps        27.0/38.1
   pair_0 to 2  167-169    0      2      north   177.3-183.0 ps  295.3-299.8 ps  9.7-19.9/
                                                                                 13.7-21.0
   pair_3 to 7  167-178    0      2      south   170.4-193.8 ps  283.9-307.4 ps  9.8-42.4/
                                                                                 7.8-53.7
   lane_0 to 5  638-640    1      1      lanes   182.0-186.8 ps  297.0-303.5 ps  17.6-42.7/
                                                                                 16.5-52.9
   scheduler    1,470      0      0      lanes   173.9 ps        291.9 ps        37.1/37.6
   combine_fit  1,931      2      0      east    171.2 ps        293.3 ps        23.0/34.8
   ring_core    152        0      0      east    173.1 ps        290.4 ps        22.9/26.4
   ===========  =========  =====  =====  ======  ==============  ==============  ===========

The plan holds each group's insertion delay within 165 to 200 ps at FF and 280 to 315 ps at SS, and
its skew within 45 ps at FF and 55 ps at SS. ``ring_clk``'s own tree reaches its 156 registers at
92.2 ps at FF and 150.7 ps at SS, with 3.6 ps of skew.

Groups that exchange short paths part at the third net below the clock pin (40.5 ps at FF), which
is the deepest node they share in the builder's tree. The unshared clock delay, the latest arrival
in either group less the arrival at that node, is limited to 175 ps at FF for the scheduler with
each lane and for each lane with the combine and fit. Base 1.6 has 155.0 to 169.3 ps and 147.9 to
169.3 ps. A unit's free-running and gated registers part where the builder put the unit's gate,
three to five nets below the pin, with 94.8 to 141.2 ps of unshared delay at FF.

A register that drives or captures a block port is kept near the mean arrival at the core's
registers, from which the port budgets count (integration notes, section 5). The fit's clock gate
takes trim buffers (BUFx2_ASAP7_75t_L, ``clktrim_N``) ahead of it while its registers' mean arrival
is more than 4.5 ps before that mean at FF. The plan holds every port register within the port
skew of the integration notes less 10 ps, so 35.5 ps, at FF and at SS. Base 1.6's port registers
lie within 16.0 ps of the mean at FF and 17.4 ps at SS.

A trunk built by hand, with a tap for each region of section 6.2 matched at FF and a subtree for each
group below it, was tried twice and dropped (run 35). Both parted the lanes from the combine at the
root, missed setup on the global routes before repair, and needed more hold buffers than the
builder's tree.

5.4 SRAM clocks
---------------

An SRAM is clocked ahead of the registers that feed it, by an offset that its input hold sets. The
offset is the clock arrival at the SRAM's earliest short-path feeder less that at the SRAM's clock
pin. Its floor is the SRAM's input hold time (50 ps in its views) plus the 10 ps of hold
uncertainty and the derate on the unshared clock paths, less the feeder's clock-to-output and
shortest path, at FF with the derates of section 5.1. The hold slack at the SRAM's inputs is
therefore the offset less its floor. The offset may exceed its floor by up to 10 ps at FF and 20 ps
at SS. A table has two figures, against its lane's address registers and against the ring node's
write registers.

Each SRAM's gate hangs on a net of its own group's branch, two to six nets above the leaves that
clock the group's free-running registers, on the one whose driver is nearest the SRAM. A feed
buffer by that driver (BUFx4f_ASAP7_75t_L, ``clksram_N``) drives the gate, so that the tree net
carries one pin and no long wire to the SRAM. A buffer at the SRAM (BUFx6f_ASAP7_75t_L,
``clkbuf_sram_N``) drives the SRAM's clock pin alone. After the tree is built, the script takes for
each SRAM the lowest net from which its hold slack before repair, over both corners, reaches the aim
of 12 ps less the trim tolerance of 4.5 ps, and then adds trim buffers between the gate and the
SRAM's buffer, one a round, while the slack exceeds the aim by more than the tolerance.

The paths that start at the SRAMs and the enables of their gates were read before the offsets were
chosen, and again on base 1.6 (``make sram-gate-offset``, run 36). They are summarized below.

.. table:: Paths at the SRAMs in base 1.6

   ===================================  ====================  ====================
   Path, worst setup slack              FF                    SS
   ===================================  ====================  ====================
   Table read into its lane             +312.5 to +363.1 ps   +58.4 to +138.2 ps
   Bank read into its pair              +607.8 to +630.2 ps   +558.9 to +598.8 ps
   Enable into an SRAM's clock gate     +515.9 to +744.3 ps   +191.7 to +628.8 ps
   ===================================  ====================  ====================

The tables' read paths bound the earliness at SS. Base 1.5 had +65.4 to +99.9 ps on them.

The SRAMs of base 1.6 are listed below, with the gate's level, the trim buffers, and the hold slack
at the inputs (the offset less its floor) on the routed layout at both corners (run 36, flow's
extraction). Hold buffers that the repair added at an SRAM's inputs count in its slack.

.. table:: SRAM clocks of base 1.6

   ===============  =====  =====  ================  ===============  ===============
   SRAM             Level  Trims  Feeders           Slack, FF        Slack, SS
   ===============  =====  =====  ================  ===============  ===============
   Table 0          3      0      lane, ring node   15.7, 65.6 ps    68.3, 132.2 ps
   Table 1          3      2      lane, ring node   12.4, 46.4 ps    63.9, 99.1 ps
   Table 2          4      2      lane, ring node   11.0, 61.0 ps    47.2, 119.3 ps
   Table 3          3      1      lane, ring node   10.6, 45.7 ps    56.7, 104.4 ps
   Table 4          2      0      lane, ring node   12.4, 18.8 ps    67.5, 69.4 ps
   Table 5          3      0      lane, ring node   11.3, 12.0 ps    62.3, 65.3 ps
   Pair 0 banks     3, 3   0, 0   pair              5.3, 8.3 ps      52.3, 50.1 ps
   Pair 1 banks     3, 3   0, 0   pair              6.1, 9.6 ps      48.6, 55.4 ps
   Pair 2 banks     3, 3   1, 1   pair              10.4, 3.1 ps     53.4, 39.6 ps
   Pair 3 banks     4, 4   1, 2   pair              5.7, 7.5 ps      42.6, 40.7 ps
   Pair 4 banks     3, 4   0, 3   pair              17.4, 10.3 ps    56.7, 37.4 ps
   Pair 5 banks     3, 4   0, 2   pair              7.4, 10.9 ps     43.5, 47.0 ps
   Pair 6 banks     4, 5   0, 3   pair              9.7, 12.8 ps     51.1, 53.8 ps
   Pair 7 banks     4, 4   0, 0   pair              3.7, 14.5 ps     47.1, 61.6 ps
   ===============  =====  =====  ================  ===============  ===============

Ten of the 16 banks lie within 10 ps of their floor at FF. The tables lie 0.6 to 5.7 ps above that
band against their lane and further against the ring node, whose write paths are long. At SS no
SRAM lies within 20 ps of its floor, because the 50 ps input hold is the same at both corners while
the feeders' clock-to-output and paths grow about 1.7 times. The global-route repair still adds
134 hold buffers at SRAM inputs, where its 5 ps of margin meets the 3.3 to 16.1 ps that the trims
leave before routing (run 36). The
registers that write the SRAMs keep the arrival of their group, and no register of clk is late by
plan.

6 Floorplan
===========

6.1 Outline
-----------

The die is an L. Its bounding box is W wide and H = W/2 tall, and a north-east notch of 0.45 W by
0.5 H holds the coarse detector. The L's area is (1 - 0.45 * 0.5) * W * H = 1.55 H^2. A bank
(fakeram_256x64) is 16.72 by 42 um and a table (fakeram7_256x32) is 8.36 by 42 um in the kit, so at
six lanes the macros take

    A_macros = 16 * 702.24 + 6 * 351.12 = 13,342.6 um2.

The layout sets the core 2.16 um inside every die edge, the notch's edges included. With that
margin m the core is 1.55 H^2 - 6 m H + 4 m^2, and the starting utilization of 46% counts the cells
and the macros over it. H is therefore the larger root of

    1.55 H^2 - 6 m H + 4 m^2 = (A_cells + 13,342.6) / 0.46,

rounded up to a multiple of two rows (0.54 um), and W = 2 H. A_cells is the cell area of the netlist
that the floorplan step reads. From the 1.1 GHz grade on, the die is fixed at H = 174.42 um and
W = 348.84 um, so that every copy keeps its slot. The floorplan step still works out H from the
area and reports it, and the starting utilization must stay within 46.5% of the 44,912.8 um2 core.

The bank rows set a floor as well. A pair with its channel and halos is 49.6 um wide, and a row of
three pairs must fit between the core's west edge and 0.5 W, which needs H of at least 152.2 um. A
row wider than its span in section 6.2 keeps its east end at 0.5 W and extends west. The six-lane
netlist gave H = 174.42 um and W = 348.84 um by area at 1.0 GHz, so the area and not the rows set
the outline that is now fixed.

The die is drawn as a six-point polygon, so that the notch's inner edges are die edges that carry
the candidate pins and the hand-off abstract is an L. A step that refuses the polygon is listed as
pending with the failure seen. Its stand-in is the bounding box with blockages on every layer over
the notch, and it must still hand over an L-shaped abstract with the candidate pins on the notch's
edges.

6.2 Regions
-----------

Data flows from west to east. The banks stand in rows along the north and south edges, the lanes
between them, and the back end in the east arm. The regions are given below as fractions of W and H
from the south-west corner.

.. table:: Regions

   ====================  ===============  ==========================================================
   x                     y                Holds
   ====================  ===============  ==========================================================
   0 to 0.12             0.25 to 0.75     Ingest, beside the sample pins
   0.06 to 0.5           0.75 to 1        Three bank pairs along the north edge
   0.06 to 0.5           0 to 0.25        Three bank pairs along the south edge
   0.58 to 0.88          0 to 0.25        Two bank pairs on the south edge of the east arm
   0.12 to 0.55          0.25 to 0.75     Lanes with their tables as a compact group, scheduler at
                                          the inside corner
   0.55 to 0.88          0.25 to 0.5      Combine and fit
   0.5 to 0.58           0 to 0.25        Result pins, clock and reset pins, result path
   0.88 to 1             0 to 0.5         Ring node and ring pins
   ====================  ===============  ==========================================================

Each lane's phase and complex accumulators are one-cycle loops, so a lane is placed as a compact
group and its loops stay inside it.

6.3 Macros
----------

A bank pair is two upright banks, one mirrored (MY) beside one in R0, whose pins face a 16 um
channel between them. The channel holds the pair's address register, both read registers and the
hold buffers of the SRAM inputs. Pairs stand back to back, so a row of three pairs is about 150 um
wide and 42 um tall. A bank's obstructions cover the whole macro on M1 to M4, and wide M4 must keep
0.072 um from other metal, so banks that stand back to back keep at least that gap, rounded up to
the placement grid (0.074 to 0.128 um). Banks are never rotated, because their pins are on M4, which runs horizontally.
Each lane's table stands at the lane's west side with its pins towards the lane. Where rows run
between two macros they are at least 14 um wide, because narrower rows beside a macro get no taps.
Macros are placed by script from the data flow, on the placement grid. Their masters, sizes and
orientations are listed below.

.. table:: Macros

   ===============  ==============  ======  ===========  ======================================
   Master           Size (um)       Count   Orientation  Place
   ===============  ==============  ======  ===========  ======================================
   fakeram_256x64   16.72 by 42     16      MY and R0    Rows of pairs, north and south edges
   fakeram7_256x32  8.36 by 42      6       MY           West side of its lane
   ===============  ==============  ======  ===========  ======================================

6.4 Pins and clock
------------------

The pins lie on the die edges below. Positions along an edge are fractions of W, or of H on the
west edge.

.. table:: Pins

   ==============================================  ==================  ==================================
   Ports                                           Edge                Position
   ==============================================  ==================  ==================================
   samp_*                                          West                0.25 to 0.75
   cand_*                                          Notch inner edges   Within 24 um of the inside corner
   res_*, clk, rst_n                               South               0.5 to 0.58
   ring_in_*, ring_out_*, ring_clk, ring_rst_n     South               0.88 to 1
   scan_in[16], scan_out[16]                       South               0.88 to 1
   Other scan_*                                    South               0 to 0.06
   ==============================================  ==================  ==================================

The clock enters on the south edge, in the gap between the bank rows below the lanes. One tree
serves the registers and the SRAM clock pins, with the SRAMs hung on the register tree rather than
on a tree of their own. Clock gates sit at the lanes, the combine and fit, and the ingest.

6.5 Spare cells
---------------

The base layers are released before either late change of section 9 is approved, so each change
must be made in metal alone. Spare cells are placed for it in the base design, in clusters over the
rows of the L and in two banks beside the registers of the two known changes.

The clusters stand on a square grid of 25 um pitch whose outer points lie within half a pitch of the
core's edges, 14 columns by 7 rows. A point on a macro moves to the nearest row within 20 um and is
dropped if there is none, as are the points in the notch. That leaves 80 clusters, and no placed
cell is farther from a cluster's centre than the grid's half diagonal (17.7 um) plus the spread of a
cluster, at most 19.9 um in base 1.6. A cluster holds one cell of each type below, two scan
flops and one tie cell.

.. table:: Spare gate types

   ==============  ====================  ===============
   Type            Master                Width (um)
   ==============  ====================  ===============
   Inverter        INVx2_ASAP7_75t_L     0.216
   Buffer          BUFx2_ASAP7_75t_L     0.270
   NAND2, NOR2     NAND2x1, NOR2x1       0.324, 0.324
   NAND3, NOR3     NAND3x1, NOR3x1       0.594, 0.594
   AOI21, OAI21    AOI21x1, OAI21x1      0.432, 0.432
   AO22, OA22      AO22x1, OA22x2        0.486, 0.540
   XOR2, XNOR2     XOR2x1, XNOR2x1       0.648, 0.648
   MAJ             MAJx2_ASAP7_75t_L     0.486
   ==============  ====================  ===============

All are LVT. The x1 sizes rather than the smallest ones are used, because a change's cone is a
chain of such gates over wires of several microns, and the smallest sizes missed the scheduler's
timing by 356 ps in a trial.

A change's cone is mapped to these masters alone, so its size on spares is known before the base
is released. The priority cone maps to 130 cells and the rounding cone to 106. Each bank holds one
and a half times its cone's count of each type, rounded up, and six buffers for repair, and stands
at the centre of the cone's registers: the scheduler's candidate store and next-index register for
the first change, the combine's dump and truncation registers and the window register for the
second. The banks are listed below.

.. table:: Spare banks

   =========  ===============================================================  ======
   Bank       Cells                                                            Total
   =========  ===============================================================  ======
   scheduler  39 INV, 6 BUF, 20 NAND2, 5 NAND3, 53 NOR2, 15 NOR3, 26 AOI21,    204
              20 OAI21, 20 AO22
   combine    27 INV, 6 BUF, 27 NAND2, 3 NAND3, 20 NOR2, 3 NOR3, 18 AOI21,     167
              17 OAI21, 18 AO22, 20 OA22, 5 XOR2, 3 XNOR2
   =========  ===============================================================  ======

The first change has a second cone of 6 cells in front of the round layout's cursor (section 9.1),
mapped alone so that the priority cone keeps its mapping. Its cells come from the scheduler's bank
and the nearest clusters.

The clusters hold 80 * 13 = 1,040 gates, so the base design carries 1,411 spare gates, 160 spare
flops and 82 tie cells. The gates are 2.3% of the block's standard cells, and all spares take
229.5 um2. Every spare input is tied low through its group's tie cell and every output is left open.
The spare gates and tie cells are placed after global placement and before the clock tree, each
group spread by legalization over the free sites nearest its point, and are then fixed and held
from every repair. The spare flops are described in section 8.

The starting utilization of section 6.1 counts the synthesized netlist's cells and the macros over
the core. Spares and decap are placed later in the free area and are not counted in it. The spares
add 0.4 points to the placed utilization.

6.6 Decap
---------

Decap cells (DECAPx1 to DECAPx10) fill half of every free gap of four sites or more in each row,
from the gap's west end and largest cell first, in the Vt of the cell to the west of the gap so that
the implant stays whole. They are placed after the global route's repair and before the detailed
route. Decap has no signal pins, so the global routes stand, and the fill that the last stage adds
after routing closes the other half of each gap. The half that stays plain fill lets a change that
must be made on all layers place cells without removing decap. In release 1.4's base layout the decap covers
9,257 um2, 45.7% of the free row area before fill, because a gap's half is rounded down to whole
decap cells.

At TT the decap holds 150.0 pF. The logic switches roughly 70 pF a cycle (35 mW at 0.7 V and
1 GHz), so the decap can supply about two cycles' charge locally.

The kit gives decap no Liberty view, so sign-off's power figure leaves its leakage out. Its leakage
and capacitance are therefore taken from a SPICE run of each decap cell (``make decap-cells``,
which writes ``doc/decap_cells.csv``). At TT the decap leaks 0.65 uW in all, and the run records add
it to sign-off's power figure.

7 Power grid
============

The block's supply pins are its M9 straps. Signals use M1 to M7, and M8 and M9 carry power only.
The grid has the layers below, from the rails to the pins.

.. table:: Grid layers

   ======  ==============================  =========  ========================================
   Layer   Shape                           Pitch      Covers
   ======  ==============================  =========  ========================================
   M1, M2  Rails along the rows            0.54 um    Cell rows
   M5, M6  Straps                          5.4 um     Whole core, macros included
   M7      Straps                          10 um      Whole core
   M8      Straps                          10 um      Whole core
   M9      Straps, the supply pins         20 um      Whole core
   ======  ==============================  =========  ========================================

The M5 straps cross the SRAMs' M4 supply pins and connect to them. M9, its pitch and its feed
points are the SoC's connection and stay as they are. For the 1.1 GHz grade the M7 and M8 straps
were taken from 20 um to 10 um, because the drop with every SRAM gate held open was estimated at
about 2.99% on VDD at the wider pitch.

For the drop analysis each rail is fed at the points where the SoC's grid meets it, taken to be
every 50 um along each M9 strap. The static drop must stay within 3% per rail at the typical
corner, 21 mV of 0.70 V. That limit is the block's own share, and the SoC's grid adds its drop to
it.

The SRAMs have no measured power data, so their figures below are estimates. A bank is specified at
3 mW and a table at 2 mW at 1 GHz, so 3.3 mW and 2.2 mW at 1.1 GHz. The kit's views give 2.96 mW
for each SRAM clocked at 1.1 GHz. The locked sign-off limits add 0.34 mW to each bank to reach
3.3 mW, and nothing to each table, whose 2.96 mW is above its 2.2 mW. The table
below gives them with every SRAM clocked at every cycle, which is the specification's assumption.
With the clock gates of section 5.2 a bank is clocked in about a third of the workload's cycles, so
the drop on the workload stays below that at the assumption. Both are recorded (runs 22 and 23).

.. table:: SRAM power in the drop analysis

   ===============  ======  ==========  ==========
   Macro            Count   Each        Total
   ===============  ======  ==========  ==========
   Bank             16      3.30 mW     52.80 mW
   Table            6       2.96 mW     17.76 mW
   ===============  ======  ==========  ==========

The logic's power comes from the activity of the workload run. The block's power on the whole
workload run (``+test=workload``, reset included, at clk's period of 0.909 ns) must stay at or
below 72 mW at the typical corner on every revision.

8 Test
======

Scan chains are inserted after synthesis. The flops are swapped to their scan versions (SDFH) after
the floorplan and stitched by location after a first global placement. The ``clk`` flops are split
into 16 bands of equal count by x, one chain a band, and the ``ring_clk`` flops form one chain. The
chains are as follows.

.. table:: Scan chains

   ======  =========  ================================  ==========  ==============================
   Chain   Clock      Ports                             Flops       Balance
   ======  =========  ================================  ==========  ==============================
   0-15    clk        scan_in[15:0], scan_out[15:0]     614 or 615  Within one flop of each other
   16      ring_clk   scan_in[16], scan_out[16]         154         Not balanced with the others
   ======  =========  ================================  ==========  ==============================

The following rules hold for every chain.

- No chain ends on a synchronizer's first stage, to keep the port's wire off that flop.
- The ``reset_sync`` flops have an asynchronous clear and stay out of the chains. ``scan_mode``
  bypasses them, so that in test the resets come straight from their pins.
- Every clock gate's test enable is ``scan_en``, so every gated flop shifts.
- In shift mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` held at 1, and only
  shift paths and ports are timed. In functional use both are held at 0.

8.1 Order after the clock tree
------------------------------

The stitch sees the initial placement, while the tree builder forms its leaves from the final one,
so many hops of a stitched chain join flops on different clock leaves. Once the tree is built, and
before the tree stage's repair, the chains are therefore ordered again on the placed database. The
``clk`` flops are split again into 16 bands of equal count by x. Within a band the flops are
grouped by their clock leaf net, and the leaves are visited up the west half of the band and down
the east half, by the centre of their flops. Within a leaf each next flop is the one nearest the
last, starting from the chain's ``scan_in`` pin. Each chain keeps the ports and port buffers that
the stitch gave it.

In base 1.5 the hops between clock leaves fell from 4,263 as stitched to 537, against 4,163 in base
1.4's final layout. The scan wire is counted in run 32. In base 1.6 the reorder leaves 471 of 4,163
stitched hops across leaves (run 36).

8.2 Hold cells and lockup latches
---------------------------------

Hold is repaired with no margin after the tree and with 5 ps on the global routes (10 ps at both
in release 1.4). On the global routes the 5 ps are added to the hold uncertainty, and the repair is
given a margin just under zero, because with a margin of zero or more it also pads paths that meet
hold narrowly. On the same global routes that took 945 hold buffers against 274 (run 35). After the hold repair of the tree stage and again after that of the global route,
every string of two or more hold cells that alone feeds one pin is replaced by the smallest hold
cell whose delay covers the string's. The delays below are
those at FF from the kit's Liberty, with 10 ps of input slew and 0.72 fF of load.

.. table:: Hold cells for a merged string

   ===================  ==========
   Master               Delay, FF
   ===================  ==========
   HB2xp67_ASAP7_75t_L  18.2 ps
   HB3xp67_ASAP7_75t_L  24.5 ps
   HB4xp67_ASAP7_75t_L  31.6 ps
   ===================  ==========

A scan hop between two clock leaves whose string no single cell covers takes a lockup latch
instead (DLLx1_ASAP7_75t_L, named ``lockup_N``). The latch is transparent while the clock is low and
is clocked from the launching flop's leaf, so it opens half a period after the launch and the hop
holds at every corner. It drives only the next flop's SI. Base 1.5 has 64 lockup latches and 1,134
hold buffers (run 32), and base 1.6 has 10 and 541 (run 36). Sign-off's structure check allows the
latches by name, in the sign-off configuration's ``[[allow]]`` table.

8.3 Spare flops
---------------

Each spare cluster of section 6.5 holds two scan flops (SDFH) with D tied low and the clock
pin on ``clk`` with no clock gate on the way. They are made before the chains are stitched, so
the stitcher takes them into the 16 ``clk`` chains, which stay within one flop of each other. The
clock tree gives them leaves of their own. They are held from repair only once the tree is built,
because a held flop stops the tree builder, and only after the chains are ordered again, so the
spare flops are reordered too. A change that needs a flop takes one of them without touching the
tree or the chain order.

8.4 Chain files and scan flush
------------------------------

The chain check traces every chain from its ``scan_in`` to its ``scan_out`` port. It fails where a
chain splits, stops or ends on another port, holds a flop of the other clock, or leaves a scan flop
out, and where the ``clk`` chains differ by more than one flop. It runs at placement, after the
tree, after the global route and on the final database, and each run writes the chain file of its
stage (``scan_chains.txt`` at placement, ``14_final_chains.txt`` from the final database).

A scan flush simulation runs every chain on the placed netlist (``make scan-flush``) and on the
routed netlist (``make scan-flush-final``). Both passed with 17 chains on base 1.5 (run 32) and
base 1.6 (run 36).

9 Late changes
==============

Two functional changes follow netlist freeze, and both revisions ship. Each stays under 150 gates
and a few flops and changes at most 300 instances. Macros, pins, clock tree and power grid stay
frozen, and new flops go on existing clock leaves and scan chains. Each change is proved
equivalent to its changed RTL. They are applied in the order below, as the variants ``eco1`` and
``eco2`` of the level, on the routed database of the revision before.

Each change is made in metal alone, on the spare cells of section 6.5. Its cone is mapped to the
spare masters, and each mapped cell takes the free spare of its master nearest the centre of the
cells it connects to, which is in practice its bank. The spare's tie connections are cut and its
pins take the cone's nets, and the cone's outputs take over the sinks of the base design's result.
No cell is added, removed, moved or resized, and fill and decap stay. Only the nets whose pins
changed are routed again, on M2 to M5, in a session of their own in which every other net is
special wiring, so that the router cannot move a neighbour's wire or a clock trunk. Their wiring is
then spliced into the layout. Timing is repaired in metal alone, by the choice of spare and by
spare buffers, as described after the table below.

.. table:: Late changes

   =======  ====================================================  =========================================
   Variant  Change                                                Pending
   =======  ====================================================  =========================================
   eco1     Candidates carrying the priority flag are issued      The customer's approval of the rule
            first
   eco2     Combine rounds to nearest and saturates in place      The algorithm owner's fixed-point sign-off
            of the 12-bit truncation
   =======  ====================================================  =========================================

The stage times each change on its extracted layout, setup at SS and hold at FF, over every path
through the spares that the change took. A change whose paths all meet both is finished as it
stands, and the repair leaves its layout, netlist and parasitics untouched. Otherwise the change is
repaired in passes, each of which edits the connections, routes the nets that it touched on M2 to M5
in a session of its own, splices them in and times the layout again.

Repair keeps to the rules of a change in metal. No cell is added, moved, removed or resized, and a
spare that is given back has its inputs tied low again and its output left open. Each pass applies
the rules below, in this order.

1. A cone cell on a failing setup path moves to the free spare of its master nearest the drivers of
   its inputs and the sinks of its output, if that spare is nearer by the gain below. The cells of
   one path are moved in up to three rounds, so that a cell can follow a neighbour that moved.
2. On a failing setup path where no cell can move, the change's longest net on the path is split by
   the free spare buffer nearest the middle of its far sinks, if the net spans more than the wire
   length below.
3. A failing hold endpoint takes the free spare buffer nearest to it in front of its input, if its
   setup slack leaves room for the buffer.

The settings of the repair are listed below.

.. table:: Repair settings

   ===========================  ========  ===============================================
   Setting                      Value     Use
   ===========================  ========  ===============================================
   Passes                       3         The stage fails after the last one
   Setup and hold margin        0 ps      Slack that the change's paths must reach
   Gain                         2 um      Least saving in distance for a cell to move
   Wire length                  40 um     Half perimeter above which a net is split
   Setup room of a hold buffer  40 ps     Setup slack that an endpoint must keep
   Buffer                       BUFx2     Master of the spares taken for buffering
   Gate limit                   149       Spares that a change may take, buffers included
   ===========================  ========  ===============================================

Every spare that a change takes counts against its gate limit, and a buffer is not taken beyond it.
The stage also fails when no repair applies to the failing paths, and when a pass leaves a failing
setup or hold figure worse than it found it. Both changes of release 1.1 met timing on their first
choice of spares and took no repair.

9.1 Priority issue
------------------

The candidate store keeps each candidate's priority flag, which the result beat returns. The next
candidate to start is found by a find-first over an eligible vector, which in the base design holds
the stored candidates not yet started. The chosen index is registered. The first change alters the
eligible vector, in front of that register, and the cursor of the round layout (section 3). Result
beats still leave in issue order, which is then no longer arrival order, and the index field names
each beat's candidate. The occasion ends on the result beat with ``res_tlast`` (interface,
section 6), whatever the issue order.

Where the current candidate takes its last zoom job (m = 8) in the round's last lane, the changed
cursor takes no next candidate in that round. The round ends with no current candidate
(``plan_cur_valid`` clears and ``plan_next_used`` stays clear), so the next candidate is chosen, and
marked started, by the round that takes its first zoom job. This part of the change lies in front of
the data pins of those two registers and reads them, ``plan_lane`` and their existing next states.
The base design marks that candidate started one round early, which does not show at its ports,
because it issues in arrival order.

9.2 Rounding and saturation
---------------------------

Lanes send their dumps to the combine at their full 36 bits. The combine passes every dump through
one truncation point and then one multiplier, with a register between them. At the truncation point
``STATUS.overflow`` records any dump that does not fit the window, and the snapshot register keeps
the full-width dump of the lane and stream named by ``SNAP_SEL``. Every dump bit therefore stays in
the netlist up to the truncation point. The second change is one cone of rounding and saturation
that ends at the truncation register, with no multiplier and no new flop inside it, which keeps its
equivalence proof clear of multiplier cones.
