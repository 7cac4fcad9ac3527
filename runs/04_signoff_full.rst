=====================================
Run 4: first whole sign-off, layout 3
=====================================

1 Run
=====

The whole sign-off ran on the routed layout of run 3, with the synthesized netlist, the final DEF
and the merged GDS (SRAMs as black boxes, since the kit has no layout for them). It took 42
minutes at four jobs and up to 17 GB.

2 Results
=========

Most checks passed, among them slack, routing, drc, lvs, ir, equiv, rtl, bench and mutants. The
main figures are given below.

.. table:: Sign-off figures

   ==========================  ===============================
   Figure                      Value
   ==========================  ===============================
   Setup slack (SS)            +29.7 ps
   Hold slack (FF)             +4.5 ps
   Clock latency (SS)          247 ps
   Clock skew                  55.6 ps
   Port skew                   35.9 ps
   Power (TT, workload)        95.1 mW, of which SRAMs 67.3
   Static IR drop              2.88% (20.2 mV)
   Router violations           0
   DRC                         0, besides 72,168 stock markers
   Wire                        666,483 um
   ==========================  ===============================

The drop rests on the SRAM power of their views and the specification's additions, so it is an
estimate, and it leaves 0.12 points of the 3% limit.

.. table:: Checks that did not pass

   ============  =====================================================  ===============================
   Check         Figure                                                 Cause
   ============  =====================================================  ===============================
   crossings     89 crossings with no entry                             No [[crossing]] entries yet
   placement     region placement (99)                                  Lane and pair regions overlap
   electrical    13 ports meet logic with no buffer                     No port buffers in the flow
   clocks        81.6 ps clock-pin slew at TT, 250 of 9,666 pins over   SRAM clock pins on register
                 60 ps                                                  leaves
   gatesim       synth/build ended with -15                             Compile of the synthesized
                                                                        netlist stopped
   ============  =====================================================  ===============================

The report lines were:

::

   FAIL  placement    3 of 4 items passed, 124 s
           fail legal: check_placement: region placement (99): _057718_, _057720_ and 97 more
   FAIL  electrical   12 of 13 items passed, 957 s
           fail port_buffers: 13 ports meet logic with no buffer or pad between: cand_data[10], ...
   FAIL  clocks       14 of 16 items passed, 1481 s
           fail slew/func/TT: 81.617 ps (at most 60), g_pair[3].u_pair.bank_rdata[48]$_DFFE_PP_/CLK

The routing check did not count the 28 markers that the router leaves between the candidate pins
and the notch's edges, nor the 5 between the M4 obstructions of banks that stand back to back in
neighbouring pairs.

3 Diagnosis
===========

The 99 cells of the placement failure belong to bank-pair regions and stand where a lane region
overlaps them. The lane regions run from 0.25 H to 0.75 H (43.6 to 130.8 um), while the south
pairs' channels reach up to 44.16 um and the north ones start at 129.6 um, so lanes 0 and 4 overlap
pairs 0, 2, 3 and 5 by up to 1.2 um. The same 96 cells fail on the placed database of run 1, so
the regions of the floorplan must be separated there.

The clock slew came from the SRAMs, whose clock pins (25 fF each) had been joined straight to the
nearest register leaf, which then drove its registers with slow edges. The ports failed because
nothing in the flow put a buffer on a port that meets a gate, such as the ``cand_ready`` and
``res_tvalid`` outputs, which are the AND of a register and the reset.

4 Fix
=====

Run 5 gives every SRAM a leaf buffer of its own and buffers every port. The crossing entries are
written from the draft of this run. The region overlap is left as a pending row, and the stopped
compile was left to the next run, where it went through.
