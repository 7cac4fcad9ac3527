===============================================
Run 2: first route, no global-route reserve
===============================================

1 Run
=====

The clock tree, timing repair and hold repair ran on the placed design of run 1, then global and
detailed routing with the stock layer capacities. The SRAM clock pins were taken off the clock net
during tree synthesis and joined to the nearest ungated register leaf afterwards.

.. table:: Stage figures

   ===================  ==========  ============  ==========
   Figure               Tree        Global route  Detailed
   ===================  ==========  ============  ==========
   Worst setup (SS)     +18.8 ps    +4.3 ps       not timed
   Setup TNS            0           0
   Worst hold (FF)      +7.9 ps     +5.8 ps
   Hold buffers         2,960       2,198
   Overflow                         0
   Router markers                                 6,343
   Cell area (um2)      8,524.9     8,657.4
   ===================  ==========  ============  ==========

The tree of ``clk`` has 402 buffers on seven levels, with latencies of 244 to 278 ps and 34 ps of
skew at the slow corner. Most hold buffers sit on the scan paths, which are timed only once
``scan_en`` is freed.

2 Failure
=========

The global route had no overflow, but warned that 5% of the die asked for more than detailed
routing could fill, up to 160% near (136.8, 46.7) um. The detailed router stopped after six rounds
with 6,343 markers, because the count fell too slowly to close:

::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Cut Spacing          0      0      0    192      0    105      0     59      0     54      0
   eolKeepOut        1440      0    142      0    980      0     76      0    388      0      6
   EOL                722      0     63      0    401      0     38      0    146      0      3
   Short              401      0     32      0    228      0     23      0    423      0     10

Of the markers, 4,923 lie in the band described below.

3 Cause
=======

The worst places lie in a band from y = 44 to 60 um and x = 80 to 180 um, between the top of the
south bank row and the south ends of the twiddle tables. The SRAMs block M1 to M4, so the read
network's words from the south pairs can cross the lane columns on M2 and M4 only below the tables,
where the lanes' own multiplexers stand at up to 78% local density. The global route counted every
track of these gcells as free, although M2 also carries the access to the cells' pins, so its
guides put more nets there than the detailed router could lay.

4 Fix
=====

The global route now holds back half of M2 and the kit's quarter of M3 to M7, so that it sees the
band as full and moves wire out of it onto the upper layers. Run 3 has the result.
