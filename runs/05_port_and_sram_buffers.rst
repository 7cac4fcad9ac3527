======================================
Run 5: port buffers and SRAM leaves
======================================

1 Run
=====

Two fixes from run 4 went into the clock-tree stage. Every port got a buffer before the tree, and
each SRAM got its own leaf, a copy of the nearest register leaf's buffer on that leaf's parent net.
The stages from the tree onwards were run again.

2 Repair at global route
========================

With the new netlist the global-route repair first ended well short of setup. Hold repair had
put 2,492 buffers in after setup repair, and the reroute that followed detoured round them, so the
ingest's stream counts missed by up to 164 ps:

::

   Startpoint: u_ingest.count[80]$_DFF_P_
   Endpoint: u_ingest.count[87]$_DFF_P_
        3   11.4  426.1  238.8  717.1 ^ _055351_/Y (INVxp33_ASAP7_75t_L)
                               -164.1   slack (VIOLATED)

A second round of repair on the new routes closed setup but took 69 hold buffers out again, and
hold at the SRAM write data then missed by 17 ps. The second round now keeps the buffers that are
there and repairs hold once more.

.. table:: Global-route repair, worst slack after it

   ======================================  ===========  ==========
   Repair at global route                  Setup (SS)   Hold (FF)
   ======================================  ===========  ==========
   One round                               -164.1 ps    +4.7 ps
   Two rounds, buffers removable           +6.4 ps      -17.0 ps
   Two rounds, hold buffers kept           +7.5 ps      +7.1 ps
   ======================================  ===========  ==========

An earlier attempt with the port buffers alone (no SRAM leaves) had ended the one-round repair at
-32.8 ps, on the enable of the combine's clock gate, which takes its clock about 230 ps before the
registers that feed it.

3 Results
=========

The table compares the final layouts of runs 3 and 5.

.. table:: Before and after

   ==================================  ==============  ==============
   Figure                              Run 3           Run 5
   ==================================  ==============  ==============
   Worst setup (SS, extracted)         +24.0 ps        +13.5 ps
   Worst hold (FF, extracted)          +5.5 ps         +7.0 ps
   Clock-pin slew at TT, worst         81.6 ps         52.2 ps
   Port buffers                        0               228
   Router markers                      33              33
   Cells (no taps, fill)               59,021          60,367
   Cell area                           8,725.7 um2     8,699.4 um2
   SLVT share                          4.7%            8.7%
   Utilization of the core rows        49.1%           49.1%
   Total wire                          666,482 um      678,017 um
   ==================================  ==============  ==============

The slew at TT of run 3 is sign-off's figure. That of run 5 was read by the flow on its own
extraction with the typical Liberty, and sign-off read 51.3 ps in run 7. The port
buffers are the kit's HB1xp67 cells, which the repair picked for the ports.
