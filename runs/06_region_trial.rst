==========================================
Run 6: trial of separated lane regions
==========================================

1 Run
=====

Sign-off's placement check fails on 99 cells of the bank-pair regions that stand inside a lane
region (run 4). To test the fix before it goes into the floorplan, a scratch copy of the flow ran
from the macro stage to the final stage, with each lane region ending one halo clear of the bank
rows (45.24 to 128.52 um in place of 43.6 to 130.8 um). Every other setting was that of run 5. The
scratch databases stay outside the build folder, and sign-off was not run on them.

2 Results
=========

OpenROAD's check_placement, the same command that sign-off's placement check runs, was clean on both
the placed and the final DEF, and the floorplan check passed on the placed one. The table compares
the trial with run 5.

.. table:: Before and after separating the regions

   ==================================  ==============  ==============
   Figure                              Run 5           Run 6
   ==================================  ==============  ==============
   Cells in region overlaps            96 placed       0
   Worst setup at placement (ideal)    +21.4 ps        +46.9 ps
   Worst setup (SS, extracted)         +13.5 ps        +31.9 ps
   Worst hold (FF, extracted)          +7.0 ps         +5.3 ps
   Router markers                      33              33
   Cells (no taps, fill)               60,367          59,558
   Cell area                           8,699.4 um2     8,672.7 um2
   SLVT share                          8.7%            9.3%
   Total wire                          678,017 um      681,079 um
   ==================================  ==============  ==============

3 Unchecked
===========

The better setup comes from another placement of the same netlist and is not attributed to the
regions alone. Sign-off's own placement check, timing and decks were not run on the trial.
