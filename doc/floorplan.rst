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

Clock tree
==========

The ``clk`` pad drives a trunk of ``sg13g2_buf_16`` buffers up the middle of
the west strip to the centre line of channel B, 65 um below the BUF4 and
BUF5 halos, and east along it to the root. The root stands one channel width
(130 um) east of BUF5, in the east column. The trunk is cut into equal steps
of at most 550 um with a buffer at the end of each, the last one being the
root, and the trunk buffers are kept out of the tree and of every repair.

.. table:: Trunk and tree

   ===========================  =============================  ==========================================
   Quantity                     Value                          Derivation
   ===========================  =============================  ==========================================
   Trunk length                 2849 um                        1070 um north and 1779 um east
   Trunk buffers                6                              Steps of at most 550 um (``CLOCK_TRUNK_STEP_UM``)
   Root                         2202, 1433 um                  BUF5 east edge plus 130 um, channel B centre
   Skew bound of the tree       0.3 ns                         Half the 0.6 ns target, since routing and
                                                               repair added up to 0.19 ns (run
                                                               c2_skew_bound, r2_merge_fix)
   Leaf clusters                8 sinks                        The kit's fanout limit of 8
   ===========================  =============================  ==========================================

The tree reaches every core flop, clock gate and SRAM clock pin from the root.
The SRAM pins are balanced with the flops, since their internal clock delay
is already in their Liberty tables. The input of the ``out_clk`` forwarding
chain sits on a leaf that also clocks output flops. ``flow/cts_repair.tcl``
checks this after the tree is built and moves the input to the leaf with
most output flops if it is not. The link and ring clocks get small trees of
their own behind their clock muxes.

A root under the middle of BUF5 in channel B gave the same insertion within
0.07 ns at every stage (run c1_clock_root). You can build it with ``make cts
FLOW_VARIANT=channel_b CLOCK_ROOT=channel_b`` and your own ``REPORT_DIR``.

.. table:: Clock tree of run r2_merge_fix, detailed route, extracted, no derates

   ===================================  ==========  ==========  =========
   Quantity                             Slow        Fast        Limit
   ===================================  ==========  ==========  =========
   Insertion from the ``clk`` pad       3.231 ns    1.433 ns    3.5 ns
   Skew over 7,934 flops and 8 SRAMs    0.433 ns    0.155 ns    0.6 ns
   Link and ring trees from their pads  1.33 to     0.59 to
                                        1.61 ns     0.72 ns
   ===================================  ==========  ==========  =========

Routing
=======

Signals route on Metal2 to Metal5. The global route keeps 5% of Metal2 and
Metal3 in reserve and none of Metal4 and Metal5 (run g1_global_route). In
front of the SRAM pins the routes need about 87% of the Metal2 tracks, and a
reserve on Metal4 left one track over where nine nets pass BUF2's corner in
the gap of the SRAM stack. These reserves are set in the global route's own
hook, because the placer reads the floorplan's reserves as congestion.

After the detailed route, antenna repair adds jumpers and diodes, and fill
cells without decap close the rows. The kit's decap cells are left out
because they break its Metal1 rule M1.b beside some cells.

.. figure:: layout.png
   :width: 640

   Routed layout of release 2.0 (run release_2_0), written by ``make
   layout-picture``. The picture of release 1.1 (run release_1_1) is
   ``doc/layout_eco1.png``.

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

Later stages
============

``make cts``, ``make global-route`` and ``make route`` take the layout on
through the clock tree, the global route and the detailed route. Each stage
starts from the saved database of the one before, so a change to a stage's
hook reruns that stage and the ones after it, while a change to
``flow/config.mk`` reruns the whole flow. Each stage repairs setup and hold in modes
``func`` and ``shift`` at the slow and fast corners, and each writes its
timing and clock reports to ``build/flow/reports``:

- ``STAGE_timing_MODE_CORNER.txt`` with the worst and total slack of setup
  and hold, slew, capacitance and fanout violations, the hold buffer share
  and the worst paths,
- ``STAGE_clock_CORNER.txt`` with the insertion and spread of every flop
  group and SRAM, the local link and ring trees, and the total insertion and
  skew against their limits.

The reports fail when the insertion exceeds 3.5 ns, the skew 0.6 ns or the
hold buffers 8% of the cell area. ``make check-stage-cases`` shows both
reports failing on the faulty inputs in ``tests/cases``: a clock made late
by four delay cells at one SRAM, and a tenth of the cell area named as hold
buffers.

A saved global route keeps only its guides, so its reports route the layout
again in a session of one corner. The flow's own figures for that stage are
in its log, under ``global route:``. ``make layout-picture`` draws the routed
layout into ``doc/layout.png``.
