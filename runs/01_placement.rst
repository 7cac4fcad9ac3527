==============================
Run 1: floorplan and placement
==============================

1 Run
=====

The six-lane netlist (48,108 instances, 22 SRAMs) was taken through the ten stages to detailed
placement with ``make place check-floorplan``, then proved against the RTL and checked early by
sign-off. The floorplan stage set the outline from the cell area, as the specification derives it.

.. table:: Outline

   ==========================  =====================
   Figure                      Value
   ==========================  =====================
   H by area                   173.96 um
   H by the bank rows          152.16 um
   Die                         348.84 by 174.42 um
   Notch                       156.98 by 87.21 um
   Core rows                   44,912.8 um2
   Starting utilization        45.8%
   ==========================  =====================

2 Results
=========

The placer held 5,060 registers and 20,268 logic cells in the 14 unit regions, and detailed
placement joined 3,460 repair cells to the region where they stood. The chains hold 9,662 flops,
with the 16 ``clk`` chains at 594 to 595 flops. The floorplan check passed on every item.

The figures below were read with ideal clocks on placement estimates.

.. table:: Placement figures

   ====================  =================  ==================
   Figure                Global placement   Detailed placement
   ====================  =================  ==================
   Worst setup slack     -5.7 ps            +21.4 ps
   Setup TNS             -8.1 ps            0
   Worst hold slack      -11.9 ps           -11.4 ps
   Cells (no taps)                          53,412
   Cell area                                8,196.8 um2
   ====================  =================  ==================

The equivalence check of the placed netlist against the RTL passed, with 22 macros compared at
their pins. The early sign-off run passed placement, constrained, exceptions and sdc:

::

   PASS  placement    2 of 2 items passed, 8 s
   PASS  constrained  19 of 19 items passed, 127 s
   PASS  sdc          21 of 21 items passed, 128 s

Hold is left to the stages after the clock tree, since the clocks are ideal here.
