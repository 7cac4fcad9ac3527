===================================================
Run 19: timing repair of a late change on spares
===================================================

1 Run
=====

The late-change stage gained a timing repair (Elster-PRACH specification, section 9). It was shown
on a case that ``make eco-repair-case`` builds in ``build/eco_repair_case``: the first change made
again on base 1.1's routed database, with two cells of its deepest path (``eco1__246_``, an OAI21,
and ``eco1__250_``, an AOI21) sent by the case's settings (``tests/cases/eco_repair/settings.tcl``)
to cluster c13_00, 87 um from the scheduler bank. The real changes keep their own settings, in which
no cell is sent anywhere.

2 Cause and repair
==================

On the distant spares the path from ``u_scheduler.entry_started[2]`` to
``u_scheduler.plan_split[0]`` missed setup at SS. The wire out to the OAI21 and the wire from the
AOI21 back to the bank each loaded its driver with about 14 fF, with slews near 140 ps:

.. code-block:: text

   14.0  137.7   96.5  707.2 v _065847_/Y (AO331x1_ASAP7_75t_L)
    1.0   50.0   55.6  762.8 ^ spare_c13_00_g07/Y (OAI21x1_ASAP7_75t_L)
   14.4  148.2   56.9  819.7 v spare_c13_00_g06/Y (AOI21x1_ASAP7_75t_L)
    0.6   47.0   68.6  888.4 v _065848_/Y (XNOR2xp5_ASAP7_75t_L)
                      -87.3   slack (VIOLATED)

The first repair pass moved both cells back to free spares of their masters, in two rounds, the
second of which let each cell follow the other:

.. code-block:: text

   move    eco1__246_   spare_c13_00_g07         spare_c11_02_g07         92.9 um to 6.6 um from its cells
   move    eco1__250_   spare_c13_00_g06         spare_scheduler_g139     119.9 um to 4.5 um from its cells
   move    eco1__246_   spare_c11_02_g07         spare_scheduler_g179     22.9 um to 3.6 um from its cells
   move    eco1__250_   spare_scheduler_g139     spare_scheduler_g150     5.8 um to 3.5 um from its cells

It routed ten nets again (the cone's nets of the two cells and three tie nets) and the next timing
met, so the stage stopped after one pass.

3 Results
=========

The figures below are the stage's own (``reports/eco_repair.rpt``, written by ``flow/eco_finish.tcl``
on the flow's extraction), before the repair (pass 0) and after it (pass 1). The change's figures
are over the paths through its spares, and the block's over every path.

.. table:: Timing of the repair case

   ==========================  ================  ================
   Figure                      Before repair     After repair
   ==========================  ================  ================
   Change setup, SS            -87.3 ps          +51.6 ps
   Change hold, FF             +68.8 ps          +68.9 ps
   Block setup, SS             -87.3 ps          +51.6 ps
   Block hold, FF              +6.9 ps           +6.9 ps
   Spares taken                130               130
   Nets routed again           234               235
   ==========================  ================  ================

The first change on its own choice of spares gives +51.0 ps and +72.2 ps by the same report. The
comparison with the base layout (``scripts/eco_compare.py``, run by the case's target) passed:

.. code-block:: text

   gates taken      130 (limit 149)
   flops taken      0 (limit 3)
   instances        130 (limit 300)
   cells added      0
   cells removed    0
   cells moved      0
   cells resized    0
   to registers     2.6 um at most, 1.6 um on average, from 101 registers
   taken  AO22x1_ASAP7_75t_L     13
   taken  AOI21x1_ASAP7_75t_L    17
   taken  INVx2_ASAP7_75t_L      26
   taken  NAND2x1_ASAP7_75t_L    13
   taken  NAND3x1_ASAP7_75t_L    3
   taken  NOR2x1_ASAP7_75t_L     35
   taken  NOR3x1_ASAP7_75t_L     10
   taken  OAI21x1_ASAP7_75t_L    13
   result           PASS

The spares given back in the cluster are tied low again with their outputs open, so the comparison
does not count them. The repair took no buffer in this case.

Both real changes met timing on their first pass and took no repair. ``make eco1 eco2`` with the
repair in the stage gave the same bytes as before for each change's DEF, netlist, GDS, database,
SPEF and picture, compared by SHA-256 with the builds of run 17, and the base's files were not
rebuilt. The table below gives the time of each change's layout sessions, from the edits to the
final database, in two alternating runs of each on a shared host with four threads.

.. table:: Time of the layout sessions

   ========  ======================  ======================
   Change    Before the repair step  With the repair step
   ========  ======================  ======================
   eco1      22.1 s, 24.2 s          23.8 s, 24.4 s
   eco2      23.6 s, 20.9 s          23.7 s, 21.2 s
   ========  ======================  ======================

The timing check adds no time that these runs can tell apart. The case took 57 s for the same
sessions and the comparison, with one repair pass.

4 Other rules and checks
========================

The other rules and the stage's failures were tried on the same case with the committed step and
settings files outside the repository:

- With a hold margin of 70 ps, one endpoint failed hold through the change, and the same pass that
  moved the two cells took ``spare_scheduler_g39`` (BUFx2) in front of it. The change's hold rose
  from +68.8 to +73.6 ps and its setup reached +50.8 ps, with 131 spares taken (one BUFx2), and the
  comparison passed.
- With the cells barred from moving, the rule for long wires split ``eco1_index_1`` by the buffer of
  cluster c12_01. Setup fell from -87.3 to -96.2 ps, because the net's wire delay was only about
  20 ps and the buffer added more. The stage stopped there and failed, as a pass may not leave a
  failing figure worse. Without that stop, two more passes took three more buffers and reached
  -156.6 ps.
- With a setup margin of 500 ps and no rule able to act, the stage failed on the first pass and
  removed the change's database.
- With no cell sent away, the case met timing before repair (+51.0 ps), and ``make eco-repair-case``
  failed with "the case met timing before repair".

The router's session left the 28 markers between the candidate pins and the notch (note 2 of the
runs table) in every pass, as in runs 15 and 16. No sign-off run was made on the case, and no
equivalence proof or scan flush, because its netlist is that of the first change with other spares.
The rule for long wires has not improved a path in any trial.
