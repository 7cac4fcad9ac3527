=====================================
Synthesis of the full RTL and lane count
=====================================

1 Run
=====

The full RTL (commit fe630e9) was synthesized at the slow corner with LVT cells first and SLVT
where timing needed them, once for each accepted lane count (``make synth LANES=N``). The lane
count is the value whose synthesized cell count comes nearest 50,000, so it decides the SRAM
count and the outline.

2 Results
=========

The table gives the cell counts with the SRAMs included, as the synthesis reports them.

=====  ======  =========  ===========  =====  ====================
LANES  Cells   Registers  Area (um2)   SLVT   Synthesis estimate
=====  ======  =========  ===========  =====  ====================
3      34,090  6,910      17,077.2     10.5%  -171.6 ps
4      38,768  7,827      18,138.9     9.7%   -244.8 ps
5      43,371  8,750      19,198.0     9.8%   -215.9 ps
6      48,108  9,666      20,278.2     9.9%   -202.0 ps
=====  ======  =========  ===========  =====  ====================

The area includes 16 banks and LANES tables. The estimate column is the synthesis tool's own
slack before any repair, with ideal clocks and fan-out wire loads. It is no sign-off figure.

3 Decision
==========

LANES is 6, with 48,108 cells and 22 SRAMs. A lane costs about 4,700 cells, well below the plan's
first estimate of 6,000, so even six lanes stay under 50,000. The occasion then takes 97 rounds,
48% of the 450,000-cycle limit, and the bench's workload run measured 215,946 cycles.

4 Placed timing
===============

The six-lane netlist was placed on the L floorplan (layout of commit a515c24, ``make place``).
After detailed placement the worst setup slack at SS with ideal clocks, 30 ps of uncertainty and
5% derates was +21.4 ps, with no negative slack. The worst path runs through the ingest's reference
multiply, from the port pipeline into the sine product register:

.. code-block:: text

   Startpoint: u_ingest.pipe_data[161]$_DFF_P_
   Endpoint:   u_ingest.i_sin0[27]$_DFF_P_
             914.6   data arrival time
             936.0   data required time
              21.4   slack (MET)

The next paths are the lanes' 12x17 products (``g_lane[*].u_lane.product_*``). Hold before the
clock tree was -11.4 ps, which the clock tree stage repairs.
