=========================================
Run 3: route with a global-route reserve
=========================================

1 Run
=====

The global route of run 2 was repeated on the same tree with half of M2 and a quarter of M3 to M7
held back, then detailed routing, fill and the final database followed. Nothing before the global
route changed.

2 Results
=========

The reserve moved wire from M2 onto the upper layers and the detailed route closed in five rounds.
The table compares the two runs.

.. table:: Before and after the reserve

   ==============================  ==============  ==============
   Figure                          Run 2           Run 3
   ==============================  ==============  ==============
   Setup before repair (GR)        -64.9 ps        -113.5 ps
   Worst setup after repair (GR)   +4.3 ps         +13.9 ps
   Worst hold after repair (GR)    +5.8 ps         +5.3 ps
   Gcell edges over the reserve    not counted     1,997 (2,320 tracks)
   Gcell edges over real tracks    0               0
   Router markers                  6,343           33
   Wire on M2                      86,595 um       76,296 um
   Wire on M6                      127,052 um      140,209 um
   Wire on M7                      57,789 um       71,092 um
   Total wire                      643,454 um      666,482 um
   ==============================  ==============  ==============

With the reserve the global route ends with edges over the reduced capacity, but every one of them
still has free tracks. The setup before repair is worse because the guides now detour, and repair
at global route recovers it.

The 33 markers that remain all lie between the candidate pins and the notch's edges, which the
router counts as an obstruction (x = 191.862 um for the M4 pins, y = 87.210 um for the M5 pins):

::

   violation type: Lef58SpacingEndOfLine
           srcs: net:cand_data[0] obstruction:
           bbox = (191.8620, 89.1440) - (191.8620, 89.2480) on Layer M4

No wire can mend them, since the pins lie on the die edge by design. Whether the sign-off routing
check sees them is recorded in run 4.

The final stage filled every row with 711,764 plain fillers, checked placement, supplies and macros,
and wrote the database, DEF and netlist before extraction.

.. table:: Final figures, extracted

   ======================  =========================
   Figure                  Value
   ======================  =========================
   Worst setup (SS)        +24.0 ps
   Setup TNS               0
   Worst hold (FF)         +5.5 ps
   Cells (no taps, fill)   59,021
   Cell area               8,725.7 um2
   SLVT share              4.7%
   Utilization             49.1% of the core rows
   Clock skew (clk)        34 ps (tree), 244 to 278 ps latency
   ======================  =========================

3 Unchecked
===========

Setup and hold here come from the router's own extraction with both corners in one session, which
sign-off repeats one corner at a time. The SRAM timing rests on typical-only views and is an
estimate.
