=====================================================
Run 26: traces for the 1.1 GHz grade and placed trial
=====================================================

1 Run
=====

The run has three parts, all at the grade's constraints (clk at 909 ps, commit d48759c):

- the threshold-voltage flavours of each layout stage of releases 1.2 and 1.3 and of the trial
  (``make slvt-by-stage TRACE_PNR=...``), with the placer's own log of its repair passes;
- the hold buffers of base 1.3 by endpoint class, with the setup slack through each at 0.909 ns on
  release 1.3's database and sign-off extraction (``make hold-buffers``);
- a placed and routed trial of release 1.3's RTL with release 1.3's layout scripts and the fixed
  die (commit 6180c08), timed by sign-off's slack, clocks and electrical checks alone (``signoff
  run ... --only slack,clocks,electrical``), and both late changes made on it by the late-change
  stage (``make eco2-layout``), which applies their RTL patches to a copy and times the changed
  paths on the flow's extraction.

The trial's layout took 10 minutes from the netlist to fill, and the three sign-off checks 11
minutes.

2 SLVT cells by stage
=====================

The table below gives the SLVT cells that each stage adds. Synthesis maps to LVT and SLVT together
(LVT first), and the stages after it add cells in either flavour.

.. table:: SLVT cells added by stage

   ====================  =================  =================  =================
   Stage                 Release 1.2        Release 1.3        Trial at 0.909 ns
   ====================  =================  =================  =================
   Synthesis and scan    4,777 (9.9%)       4,880 (10.1%)      6,682 (13.6%)
   Global placement      +1,083             +4,799             -1,547
   Clock tree, repair    -1,873             -4,156             +970
   Global route, repair  +1,769             +1,021             +1,309
   Final                 5,756 (9.4%)       6,544 (10.5%)      7,414 (11.9%)
   ====================  =================  =================  =================

The 4,799 SLVT cells of release 1.3 come from the timing-driven global placement. Its two repair
passes (at overflows of 0.3 and 0.18) buffer and size the netlist and keep what they change. In
release 1.3 they resized 2,903 inverters from INVx1 LVT to INVxp33 SLVT and added 1,896 BUFx12f
buffers, and the placer's log gives an area change of +15.0% against +6.6% in release 1.2:

.. code-block:: text

   release 1.2  [INFO GPL-0107] Timing-driven: repair_design delta area: 243.165 um^2 (+6.56%)
   release 1.3  [INFO GPL-0107] Timing-driven: repair_design delta area: 559.551 um^2 (+15.01%)
   trial        [INFO GPL-0107] Timing-driven: repair_design delta area: 264.423 um^2 (+7.05%)

The clock tree's repair took 2,562 of those inverters back to LVT, but the SLVT share check reads
the netlist after detailed placement, which gave 17.5%. In the trial at 0.909 ns the same passes
took 1,547 SLVT cells out. The swing follows what the passes see at their overflow, with ideal
clocks and the SRAM gates' enables in the timing, and not a setting of the flow.

The threshold-voltage policy of the grade is therefore the flow's: LVT is the first flavour of
every step, and SLVT is chosen only by a sizing step on a path that misses. No step is told to
prefer SLVT. The share stays well inside the limit of 35% (section 4 of run 27 gives base 1.4).

The ROOT register's launch leaf in release 1.3 hangs below a net that also feeds two SRAM clock
gates (a table's and bank 0 of pair 5), which the clock tree step adds after it balances the
register tree, and its path from the root has a buffer level more than in release 1.2. That is
where its 31 ps came from. The grade's ingest takes ROOT through local copies (section 5), so the
register no longer starts a critical path.

3 Hold buffers of base 1.3
==========================

Base 1.3 has 5,025 hold buffers. The table gives them by the kind of endpoint that their chain
delays, with the number on paths that have less than 50 ps of setup slack at 0.909 ns.

.. table:: Hold buffers of base 1.3 at the grade's period

   ================  =======  ================
   Endpoint          Buffers  Below 50 ps
   ================  =======  ================
   Scan inputs       2,992    0
   SRAM inputs       1,099    0
   Register data     787      6 (fit)
   Other logic       147      1
   ================  =======  ================

Scan inputs are timed only in shift at 10 ns, and the SRAM inputs keep hundreds of picoseconds of
setup. The grade makes critical only the buffers on the fit's result registers (two at -41.2 ps on
``u_fit.result_valid``, from ``res_tready``) and on four ``after_power`` bits.

4 Placed trial
==============

Sign-off's checks on the trial passed at 0.909 ns:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 396 s
   PASS  slack        39 of 39 items passed, 397 s
   PASS  clocks       16 of 16 items passed, 653 s
   figures: period_ns=0.909 setup_slack_ns=0.019518 hold_slack_ns=0.002427

Clock skew was 54.4 ps, port skew 28.6 ps and clock-pin slew 38.3 ps. The worst paths by unit at SS
(``make slack-by-unit``) are below, beside the same table of base 1.3 at 1.0 ns.

.. table:: Worst setup slack by unit at SS

   ===========  ============================================  ============  ==========
   Unit         Worst path in the trial                       Trial (ps)    1.3 (ps)
   ===========  ============================================  ============  ==========
   Ingest       Beat register to the reference products       +19.5         +28.1 (1)
   Lanes        Lane input to its products                    +28.9         +60.7
   Lanes        Table output to its fold                      +83.7         +78.0
   Fit          res_tready to the result registers            +74.5         +51.7
   Scheduler    Job step index to its product                 +76.6         +77.2
   Combine      Operand to product                            +85.3         +73.3
   ===========  ============================================  ============  ==========

(1) In base 1.3 the ingest's worst path runs from the ring's ROOT register.

The late-change stage on the trial gave the changed paths below. eco1 met the period but not the
20 ps that a metal-only change needs in hand, and eco2 missed it:

.. code-block:: text

   eco1  eco: pass 0, change setup +12.2 ps at SS, hold +68.0 ps at FF, timing met
   eco2  eco: pass 0, change setup -56.3 ps at SS, hold +50.3 ps at FF, timing missed

eco1's path runs from ``entry_started[6]`` through four spares (74 ps) into ``plan_split[0]``, with
its launch clock 32.5 ps later than its capture clock. eco2's path starts at the ring's
``cfg_window[3]``, whose wire and buffers take 286 ps before the window shift, and ends in four
spares (115 ps) at ``truncated[11]``.

5 What followed
===============

- The combine takes ``WINDOW`` through its own register (commit 4e27c24), so that eco2's path
  starts beside the shift.
- Placement and repair hold 75 ps of extra setup on the plan registers and 100 ps on the truncated
  registers (commit c752033), the spares' delay less what the base path's far end gives back, plus
  20 ps. Sign-off's constraints do not hold them.
- M7 and M8 go to a 10 um pitch for the drop (same commit).

A first base layout with these changes missed at 0.909 ns in the ingest, by 55 ps at global route
from the ring's ROOT register into the root product, and by 27.1 ps after routing in the
quotient's 16 by 15 product:

.. code-block:: text

   Startpoint: u_ingest.root_product0[14]$_DFF_P_
   Endpoint: u_ingest.quotient0[7]$_DFF_P_
                                -27.1   slack (VIOLATED)

The ingest then took local copies of the roots and of each root times the quotient scale, and
split the quotient's product over stages 3 and 4 (commit ac53c20), with the latency unchanged.
The trial had passed these paths by variation, not by margin. The lane paths at +28.9 ps were left
as they are, since they meet without a change. Run 27 is the base that followed.
