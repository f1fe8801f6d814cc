p3: the SRAM stack
==================

The first SRAM rows left a 50 um passage between BUF3 and BUF2 and between
BUF4 and BUF5, through the middle of the stack of rows 2 and 3. Placement
filled it with cells (p3_chain_kept), and the global route estimate of that
layout left 726 gcell edges over capacity. The tightest area, at
(1285.2, 2230.2) um, asked for 142% of what detailed routing can fill, and
0.5% of the die was above 100%. The congestion report named places such as:

::

   violation type: Horizontal congestion
       comment: capacity:16 usage:16 congestion:1
       bbox = (1260.0000, 2249.1000) - (1266.3000, 2255.4000) on Layer -

Of the 524 congested places in the report, 498 lay within x 1200 to 1400 um
and y 1400 to 2400 um, the passage. The cells there were joined to both sides
of the stack by horizontal wires, which the SRAMs leave only Metal5 for.

The stack now stands as the plan has it: the two SRAMs of each row are parted
only by their halos, so channel A and channel B meet through the west strip
and the east column. The passages of row 1 stay, for the north lanes.

=====================  ======================  ======================
Layout                 Passage (p3_chain_kept)  Stack (p3_stack)
=====================  ======================  ======================
Edges over capacity    726                     0
Tightest area          142%                    120% (west strip)
Signal wire            4.57 m                  4.84 m
Setup WNS, ``func``    +0.384 ns               +0.562 ns
=====================  ======================  ======================

The estimate is that of ``make congestion``, run by hand on these two
layouts. Detailed routing was not run.
