=====================
Bivalve-ROC floorplan
=====================

The chip is one square die with a pad ring of 90 pads around a square core.
Eight SRAMs stand in three horizontal rows near the north-west of the core,
with their pin edges facing the channels between them, and the logic fills
the channels, the strips along the north and west edges, the east column and
the south of the core. This page derives the sizes that the layout scripts in
``flow/`` use, and tells you how to check a placed layout against them.

.. figure:: placed.png
   :width: 640

   Placed layout of run p5_read_fences, written by ``make place-picture``.

Outline
=======

The core is square and sized so that standard cells and macros fill 52% of
it once the clock tree, hold buffers and timing repair are in. The floorplan
script derives it from the synthesized netlist on every run, until the core
side is frozen with ``CORE_SIDE_UM`` at RTL freeze.

.. table:: Outline of runs p4_first_pass and p5_read_fences (WINDOW_DEPTH 16)

   ==========================  ==============  ============================================
   Quantity                    Value           Derivation
   ==========================  ==============  ============================================
   Macro area                  1.874 mm2       Six 1024x64, one 1024x32 and one 512x64 SRAM
   Cell area, synthesized      0.803 mm2       43,517 cells, 10,064 flops
   Scan flops                  + 0.151 mm2     15 um2 more for each flop's scan twin
   Clock tree and repair       + 15%           Of the cell area with scan flops
   Cell area, expected         1.097 mm2
   Core side                   2390 um         Square root of (1.874 + 1.097) / 0.52 mm2
   Core side, snapped          2419.20 um      Whole steps of 30.24 um (63 sites, 8 rows)
   Pad ring depth              362.88 um       70 um seal ring, 70 um bond pad, 180 um pad
                                               cell and 40 um for the core ring, snapped
   Die side                    3144.96 um      Core plus twice the pad ring depth
   ==========================  ==============  ============================================

The plan's core of 2.26 mm rested on 0.78 mm2 of cells after the tree and
repair. The RTL as synthesized needs 1.10 mm2, so the core grows to 2.42 mm
and the die to 3.14 mm. Held at 2.26 mm, the same netlist would fill about
58% of the core. With WINDOW_DEPTH at 32 the netlist had 50,843 cells and
the core came to 2.48 mm.

The east side carries 28 pads of 80 um, which need 2240 um between the two
corner cells. The pad row there is the core side plus 80 um long, so any core
from 2160 um up leaves the die core-limited.

Pad ring
========

The pad ring follows the pad list ``flow/pads.csv``, which gives each pad its
side and its position on that side. North and south sides count from west to
east, east and west sides from south to north. Signal pads are found by the
port that they serve and supply pads by their instance name. Corner cells,
I/O fillers between the pads and a bond pad on every pad complete the ring.

.. table:: Pads by side

   =====  =====  ========================================================
   Side   Pads   Order
   =====  =====  ========================================================
   North  21     link 0, link 1, link 2, each as two lanes, its clock and
                 two lanes, with the supply pads between the links
   East   28     ``out_data[4]`` to ``out_data[23]`` from south to north,
                 with ``out_clk`` and ``out_frame`` in the middle
   South  20     ``clk`` next to the south-west corner, then the ring,
                 control and test pads, and ``out_data[0]`` to
                 ``out_data[3]`` at the east end
   West   21     link 5, link 4, link 3 from south to north
   =====  =====  ========================================================

Every side has two VDD, two VSS, one IOVDD and one IOVSS pad.

SRAM rows
=========

The SRAM pins all lie on one long edge, the bottom one in orientation R0.
Rows in R0 face their pins down and rows in MX face them up, so that each
pin edge faces a channel of logic.

.. table:: SRAM places of run p5_read_fences (lower-left corners, um)

   ======  ==============================  ===========  =================  ==============
   SRAM    Instance                        Orientation  Place              Pins face
   ======  ==============================  ===========  =================  ==============
   BUF0    ``g_link[0].u_link_buffer``     R0           482.88, 2324.70    channel A
   BUF1    ``g_link[1].u_link_buffer``     R0           1317.60, 2324.70   channel A
   TABLE   ``u_bunch_window``              R0           2152.32, 2324.70   east column
   BUF3    ``g_link[3].u_link_buffer``     MX           482.88, 1855.98    channel A
   BUF2    ``g_link[2].u_link_buffer``     MX           1287.36, 1855.98   channel A
   BUF4    ``g_link[4].u_link_buffer``     R0           482.88, 1508.22    channel B
   BUF5    ``g_link[5].u_link_buffer``     R0           1287.36, 1508.22   channel B
   FIFO    ``u_out_fifo``                  MX           1848.00, 483.84    east column
   ======  ==============================  ===========  =================  ==============

The places follow from the core edges and a few widths, which the flow
settings hold:

================================  ========  =============================================
Width                             Value     Use
================================  ========  =============================================
North and west strips             120 um    Link receivers next to their pads
Channels A and B                  130 um    Buffer control, heads and merge level 1
Passages in row 1                 50 um     North lanes down to channel A
Halo                              10 um     Hard placement blockage around every SRAM
Gap between rows 2 and 3          7.56 um   Two rows, inside the halos
Gap within rows 2 and 3           20 um     The two halos, so no wire crosses the stack
Output strip east of the FIFO     150 um    Output port next to the east pads
Read register strip               30 um     In front of each SRAM's pins, past the halo
================================  ========  =============================================

BUF3 stands west of BUF2, because link 3 enters on the west side and link 2
on the north-east. The registers that take the read data of an SRAM are held
in a strip in front of its pins, which other cells may share, because the
SRAM's 7.3 ns clock-to-output leaves little for the wire. Without the strips
the worst read path kept 0.59 ns at the slow corner after placement, with
about 1.3 mm of wire to its register (run p4_first_pass), and with them
0.87 ns (run p5_read_fences).

Rows 2 and 3 form one stack, so everything that joins
channel A to channel B runs through the west strip or the east column. A
first layout with a 50 um passage through the middle of the stack filled it
with cells and overflowed 726 global-route edges there (run p3_stack).

Power grid and layers
=====================

Metal1 rails run along the cell rows and reach TopMetal1 straps (2.2 um
every 75.6 um) through stacked vias. TopMetal2 straps cross them at the same
pitch, and a ring of both top metals (5 um wide) joins the supply pads. The
SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4, where horizontal Metal5
straps over the SRAM rows (2 um every 30 um) cross them and meet TopMetal1.
Over the cell rows Metal5 is left to signals. Signals route on Metal2 to
Metal5. Rows are cut back to the SRAM halos.

Scan flops
==========

Every flop is swapped for its scan twin after the floorplan and before the
grid, with its scan enable on ``scan_en``. The scan data pins stay open until
the chains are stitched by location after the first global placement.

Checks
======

``make place`` builds the layout through placement and fails on a constraint
query that matches nothing, an unconstrained endpoint, an illegal or
overlapping macro, an open supply pin or a broken supply net.
``make check-floorplan`` then holds the placed layout to this page: the
utilization within 4 points of 52%, the halo blockages with no cell inside,
the orientation and pin channel of every SRAM, BUF3 west of BUF2, every pad
on its side in its order, routing on Metal2 to Metal5 and no flop without its
scan twin. ``make check-cases`` shows that each check fails on the faulty
inputs in ``tests/cases``.
