==========================
Elster-PRACH interface
==========================

1 Ports
=======

Every port below belongs to the top level ``elster_prach``. Directions are seen from the block. All
data ports are synchronous to ``clk`` except the ring ports, which are synchronous to ``ring_clk``.
Budgets count from the mean clock arrival at the registers.

.. table:: Ports

   ================  =====  ========  =========  ================================================
   Port              Dir    Width     Clock      Function
   ================  =====  ========  =========  ================================================
   clk               in     1                    Core clock, 1.1 GHz
   rst_n             in     1         async      Core reset, active low
   ring_clk          in     1                    Register ring clock, 100 MHz, asynchronous to clk
   ring_rst_n        in     1         async      Ring reset, active low
   samp_tdata        in     32        clk        Sample: I in bits 15:0, Q in bits 31:16, signed
   samp_tdest        in     4         clk        Beam stream of the sample, 0 to 15
   samp_tvalid       in     1         clk        AXI4-Stream valid
   samp_tlast        in     1         clk        Last beat of the occasion
   samp_tready       out    1         clk        AXI4-Stream ready, from a register
   cand_valid        in     1         clk        Candidate valid
   cand_ready        out    1         clk        Candidate ready, from a register
   cand_data         in     12        clk        Candidate beat, section 3
   res_tdata         out    64        clk        Result beat, section 4
   res_tvalid        out    1         clk        AXI4-Stream valid, from a register
   res_tlast         out    1         clk        Last result beat of the occasion
   res_tready        in     1         clk        AXI4-Stream ready
   ring_in_valid     in     1         ring_clk   Ring word valid
   ring_in_data      in     51        ring_clk   Ring word, section 5
   ring_out_valid    out    1         ring_clk   Ring word valid, from a register
   ring_out_data     out    51        ring_clk   Ring word, from a register
   scan_en           in     1                    Scan shift enable
   scan_mode         in     1                    Scan test mode, 0 in functional use
   scan_in           in     17                   Chain inputs, 0 to 15 on clk, 16 on ring_clk
   scan_out          out    17                   Chain outputs
   ================  =====  ========  =========  ================================================

A transfer happens on a rising edge of ``clk`` where valid and ready are both high. ``samp_tready``,
``cand_ready`` and ``res_tvalid`` are low while the logic behind them is in reset (section 7).

2 Sample port
=============

An occasion is 2,224 beats, 139 for each of the 16 streams, in any interleaving. The n-th beat of a
stream (counted from 0) is subcarrier k = n of that stream. ``samp_tlast`` marks the last beat of
the occasion.

The port is closed (``samp_tready`` low) after reset until software sets ``CONTROL.enable``. Once the
first beat of an occasion is accepted, the port stays open until the beat with ``samp_tlast`` is
accepted, whatever ``CONTROL.enable`` does. ``samp_tready`` falls on the edge that accepts that beat
and stays low until the occasion ends (section 6), and the port opens again only if
``CONTROL.enable`` is set.

The table below gives the outcome of a stream with the wrong number of beats.

.. table:: Sample port outcomes

   ===========================================  ====================================================
   Case                                         Outcome
   ===========================================  ====================================================
   A stream sends more than 139 beats           Beats past the 139th are dropped, ``STATUS.long`` set
   A stream sends fewer than 139 beats          Missing words read as zero, ``STATUS.short`` set
   A stream sends no beat                       All its 139 words read as zero, ``STATUS.short`` set
   ===========================================  ====================================================

3 Candidate port
================

The coarse detector sends candidates over a valid and ready link. One beat carries one candidate,
in the fields below.

.. table:: Candidate beat

   ======  ==========  =========================================================
   Bits    Field       Meaning
   ======  ==========  =========================================================
   7:0     bin         Coarse bin b, 0 to 138 (a bin of 139 to 255 is taken modulo 139)
   8       root        Root of the candidate, 0 or 1
   9       priority    Detector's priority flag, returned in the result
   10      last        Last beat of the occasion
   11      empty       The beat carries no candidate (valid only with last)
   ======  ==========  =========================================================

A coarse bin is 1/139 of a turn of phase per subcarrier, the bin spacing of a 139-point inverse
DFT of the products. Bin b stands for a delay of b/139 of the preamble symbol, which shows in the
products as a phase ramp of minus b/139 turns per subcarrier.

The store holds 32 candidates. Candidates are accepted at any phase of the occasion, also during
ingest and before the first sample, but jobs start only after the last bank write of the occasion.
The occasion is closed by its beat with last, or by its 32nd stored candidate, whichever comes
first. The outcome of each kind of beat is given below.

.. table:: Candidate port outcomes

   ==========================================================  ===============================================
   Case                                                        Outcome
   ==========================================================  ===============================================
   Beat with last, empty clear                                 Stored, closes the occasion
   Empty beat with last, no candidate stored yet               Closes the occasion, one empty result beat
   Empty beat with last after fewer than 32 stored candidates  Closes the occasion, no result of its own,
                                                               not counted in ``DROPPED``
   Beat with empty set and last clear                          Dropped and counted in ``DROPPED``
   32nd stored candidate without last                          Closes the occasion, ``cand_ready`` stays high
   Beats after the 32nd, up to and including the next last     Accepted, dropped and counted in ``DROPPED``,
                                                               an empty beat with last included
   Any beat after an accepted beat with last                   Not accepted, because ``cand_ready`` falls on
                                                               the edge that accepts the beat with last and
                                                               stays low until the occasion ends
   ==========================================================  ===============================================

Beats after the 32nd stored candidate are dropped up to the next beat with last even when the
occasion has already ended. In that case ``cand_ready`` falls for one or two cycles after the beat
with last and then rises again.

4 Result port
=============

The block returns one result beat for each stored candidate, and one empty beat for an occasion
that closed with no stored candidate. No beat leaves before the occasion's last bank write. Beats
leave in the order in which their candidates were issued, which is arrival order. ``res_tlast``
marks the last beat of the occasion. A beat waits in its register until it is accepted, and no round
of jobs starts while it waits, so back-pressure stalls the lanes.

The beat that would complete the occasion is held back until the occasion is closed, so that it can
carry ``res_tlast``. If another candidate is stored while it waits, it leaves without ``res_tlast``.

The fields of a result beat are listed below.

.. table:: Result beat

   =======  ============  =============================================================
   Bits     Field         Meaning
   =======  ============  =============================================================
   11:0     advance       Timing advance in sixteenths of a coarse bin, 0 to 2,223
   23:12    slope         Split-band phase slope, signed, in 1/4,096 of a turn
   28:24    index         Arrival index of the candidate among the occasion's stored
                          candidates, 0 to 31 (dropped beats are not counted)
   29       root          Root of the candidate
   30       priority      Priority flag of the candidate
   31       empty         The occasion had no candidate (every other field is zero)
   39:32    bin           Bin of the candidate as received
   44:40    peak          Zoom point m* of greatest power, signed, -8 to 8
   46:45    fine          Parabolic correction f, signed, -1 to 1
   47       reserved      Zero
   63:48    power         Combined power at m*, bits 27:12 of P(m*)
   =======  ============  =============================================================

The specification gives the arithmetic of every field.

5 Register ring
===============

5.1 Ring words
--------------

The ring is a slotted daisy chain with one register a hop and no back-pressure. A word moves one
hop on each rising edge of ``ring_clk``. The block holds one node. A ring word has the fields below.

.. table:: Ring word

   ======  =======  ==================================================================
   Bits    Field    Meaning
   ======  =======  ==================================================================
   50:48   kind     0 read request, 1 write request, 4 ok, 5 busy, 6 error response
   47:44   hop      Hops to go before the addressed node
   43:32   address  Register word address
   31:0    data     Write data, or read data in a response
   ======  =======  ==================================================================

Kinds 0 to 3 are requests and kinds 4 to 7 responses. Kinds 2 and 3 addressed to the node enter the
crossing like reads and writes, and the core answers them with error. Kind 7 is forwarded like any
other response.

5.2 Node behaviour
------------------

In every ring_clk cycle the node takes the word on ``ring_in`` and drives one word on ``ring_out``
in the next cycle. A request with hop 0 is addressed to the node. "Core in reset" below means that
the ring side sees the core reset through its synchronizer (section 7).

.. table:: Node outcomes

   =============================  ======================================  ==============================
   Word arriving                  Node state                              Word leaving in its slot
   =============================  ======================================  ==============================
   Request, hop above 0           Any                                     The same word, hop less one
   Response, any hop              Any                                     The same word, hop less one,
                                                                          modulo 16
   Request, hop 0                 Crossing occupied                       Busy response, nothing changes
   Request, hop 0                 Crossing idle, core not in reset, no    Free slot, and the access
                                  response waiting                        enters the crossing
   Request, hop 0                 Crossing idle, core not in reset, a     The waiting response, and the
                                  response waiting                        access enters the crossing
   Request, hop 0                 Crossing idle, core in reset, no        Error response
                                  response waiting
   Request, hop 0                 Crossing idle, core in reset, a         The waiting response, and this
                                  response waiting                        request's error waits in its
                                                                          place
   Free slot                      A response waiting                      The waiting response
   Free slot                      Nothing waiting                         Free slot
   =============================  ======================================  ==============================

A response carries hop 0, the request's address, and the read data (read), the written data (write
answered ok) or zero (busy, error). Each request addressed to the node gets exactly one response.

The crossing is occupied from the slot in which an access enters it until the ring side sees the
acknowledge low again. The access's response starts waiting as soon as the ring side sees the
acknowledge high. At the rated clocks (section 1) the core raises the acknowledge within the first
ring cycle for every kind of access, a ``TABLE`` read included. A request that reaches the node 1
to 5 ring cycles after the one that entered the crossing is therefore answered busy, and one that
reaches it 6 or more cycles after enters. A waiting response leaves in the next free slot, or in
the slot of the next request addressed to the node once the crossing is idle, so a master that
keeps every slot full still receives it.

Responses need not leave in request order. A busy answered in a request's own slot leaves before the
response of an earlier access that is still in the crossing or waiting.

5.3 Core-side outcomes
----------------------

An access that enters the crossing is answered as below.

.. table:: Access outcomes in the core

   ==============================================================  ===========================================
   Access                                                          Response
   ==============================================================  ===========================================
   Read or write of a register in the map                          ok
   Write of a read-only register (``ID``, ``SNAP_RE_LO`` to        ok, nothing written
   ``SNAP_IM_HI``)
   Write of ``ROOT`` during ingest (``STATUS.phase`` = 1)          busy, nothing written
   Read or write of ``TABLE`` during evaluation (phase 2)          busy, nothing written
   Read of ``TABLE`` outside evaluation, ``TABLE_SEL`` of          ok, data 0
   ``LANES`` or more
   Address outside the map, request kind 2 or 3                    error
   Access cut short by a core reset before the ring side sees      error
   its acknowledge
   ==============================================================  ===========================================

An acknowledge that the ring side sees together with the core reset completes the access normally.
A core reset returns both endpoints of the crossing to idle. A ring reset voids every access in
flight. An access whose request had already reached the core is carried out there, but its response
is lost. A ``TABLE`` write answered ok has written the new value. One answered with error, or voided
by a ring reset, leaves either the old or the new value.

5.4 Register map
----------------

Addresses are word addresses. Every register is 32 bits, and unlisted bits read zero and ignore
writes. Every register but the tables is cleared by a core reset, and the tables keep their
contents. The registers are listed below.

.. table:: Registers

   ===========  ===========  ======  ===================================================================
   Address      Name         Access  Fields
   ===========  ===========  ======  ===================================================================
   0x000        ID           RO      31:24 0x45, 23:16 0x50, 15:8 version 1, 7:0 lane count (6)
   0x001        CONTROL      RW      0 enable: the sample port may open for the next occasion
   0x002        ROOT         RW      7:0 root u0 of root 0, 15:8 root u1 of root 1
   0x003        WINDOW       RW      4:0 shift w of the combine's 12-bit window
   0x004        SNAP_SEL     RW      3:0 stream, 6:4 lane of the snapshot
   0x005        TABLE_SEL    RW      2:0 lane whose table a TABLE read returns
   0x008        STATUS       RO/W1C  1:0 phase (0 idle, 1 ingest, 2 evaluation), 4 short, 5 long,
                                     6 overflow, where writing 1 to bits 4 to 6 clears them
   0x009        DROPPED      RO/WC   7:0 dropped candidate beats, saturating at 255, any write clears
   0x00A        SNAP_RE_LO   RO      Bits 31:0 of the snapshot's real part
   0x00B        SNAP_RE_HI   RO      3:0 bits 35:32 of the snapshot's real part
   0x00C        SNAP_IM_LO   RO      Bits 31:0 of the snapshot's imaginary part
   0x00D        SNAP_IM_HI   RO      3:0 bits 35:32 of the snapshot's imaginary part
   0x100-0x1FF  TABLE        RW      15:0 cosine C, 31:16 sine S of entry address - 0x100. A write
                                     goes to every lane's table, a read comes from lane TABLE_SEL
   ===========  ===========  ======  ===================================================================

``WINDOW`` applies to every dump after the write, so it should be written between occasions. A
status event in the same cycle as the write that clears its bit leaves the bit set. A dropped beat
in the same cycle as a write of ``DROPPED`` leaves the count at 1.

The snapshot loads each full-width dump of the lane and stream named by ``SNAP_SEL`` and holds it
until the next one, so after a ``SNAP_SEL`` write it changes at the next dump of the newly named lane
and stream. A split-band job's two dumps in a slot both load it, the upper half last. A lane of
``LANES`` or more in ``SNAP_SEL`` never loads the snapshot. A lane with no job in a round sends no
dump, so it changes neither ``STATUS.overflow`` nor the snapshot.

``SNAP_RE_LO`` to ``SNAP_IM_HI`` each read the snapshot as it stands at that read, with no latch, so
software reads them while the selected lane and stream do not dump, for example between occasions.

6 Occasion
==========

The core moves through the three phases below, shown in ``STATUS.phase``.

.. table:: Phases

   =====  ===========  ===============================================================================
   Phase  Name         Held from and to
   =====  ===========  ===============================================================================
   0      idle         Reset or end of an occasion, to the first accepted sample beat
   1      ingest       First accepted sample beat, to the last bank write (after the zero fill)
   2      evaluation   Last bank write, to the acceptance of the result beat that carries res_tlast
   =====  ===========  ===============================================================================

The occasion ends when the result beat with ``res_tlast`` is accepted. That beat is sent only after
the occasion is closed (section 3) and every stored candidate has its result, so an occasion whose
candidates come slowly keeps its banks. A candidate beat accepted after the beat with last belongs to
the next occasion. Counted from the edge that accepts the beat with ``res_tlast``, the first
candidate beat can be accepted on the second rising ``clk`` edge, and the first sample beat on the
fourth if ``CONTROL.enable`` is set.

7 Resets
========

The minimum length and the effect of each reset are given below.

.. table:: Reset lengths and effects

   ============  =======================  ===================================================================
   Reset         Minimum length           Effect
   ============  =======================  ===================================================================
   rst_n         4 ring_clk cycles        Core registers cleared, ``CONTROL``, ``ROOT`` and ``STATUS``
                                          included. Stored candidates and results lost, tables kept. An
                                          access whose acknowledge the ring side has not seen gets an
                                          error response.
   ring_rst_n    8 ring_clk cycles        Ring node cleared, responses waiting and accesses in flight voided
   ============  =======================  ===================================================================

Both resets are asserted asynchronously and released synchronously. Below, edges are counted from
the change of the reset pin, the first rising edge after it being the first, and an output is low
from an edge when that edge samples it low.

After ``rst_n`` falls, ``samp_tready``, ``cand_ready`` and ``res_tvalid`` are low from the sixth
rising ``clk`` edge. After ``rst_n`` rises, a core register leaves reset on the sixth rising ``clk``
edge and acts normally from the seventh, so the first transfer on ``cand_`` can take place on the
eighth edge. The ring side sees the core reset through a synchronizer on ``ring_clk``. A request
that the node samples on the fourth or a later rising ``ring_clk`` edge after ``rst_n`` rises no
longer finds the core in reset and can enter the crossing. An access to the node between the fall
of ``rst_n`` and that edge can be answered ok, busy or error (section 5.3).

After ``ring_rst_n`` falls, the node still handles the words it samples up to the fourth rising
``ring_clk`` edge, and ``ring_out_valid`` is low from the fifth. The word that the node sends on for
the one sampled on the fourth edge is therefore lost. After ``ring_rst_n`` rises, the node
discards the words it samples before the seventh rising ``ring_clk`` edge and handles every word
from that edge on.

``rst_n`` must be released together with the resets of the front end and the coarse detector,
because a core reset drops the stored candidates and the banks' contents.
