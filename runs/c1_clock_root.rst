c1: clock root in the east column or in channel B
=================================================

The core clock enters at the ``clk`` pad in the south-west corner. The plan
runs a trunk from the pad up the west strip and along channel B to a root in
the east column. The specification notes that a root in channel B under BUF5
might give less insertion. Both roots were built with the trunk script
``flow/cts_clocks.tcl`` (``CLOCK_ROOT`` ``east_column`` or ``channel_b``), and a
tree grown straight from the pad, without a trunk, was built for reference.

The first three trees were trials on the placement of p5_read_fences, with a
skew bound of 0.5 ns and no repair. The last two are full passes of the flow
with the bound of 0.3 ns that c2_skew_bound chose, the east root in the main
flow and channel B as the flow variant ``channel_b``. Figures are from
``flow/clock_report.tcl`` at the slow corner without derates, over 7,934 core
flops and 8 SRAM clock pins.

=====================================  ==========  =========  ==========  ==========
Tree                                   Root (um)   Trunk      Insertion   Skew
=====================================  ==========  =========  ==========  ==========
From the pad, no trunk (trial)         none        none       2.749 ns    0.500 ns
East column (trial)                    2177, 1436  5 buffers  2.844 ns    0.500 ns
Channel B under BUF5 (trial)           1683, 1429  4 buffers  3.118 ns    0.466 ns
East column, after the tree            2202, 1433  6 buffers  3.161 ns    0.243 ns
Channel B, after the tree              1680, 1433  5 buffers  3.210 ns    0.269 ns
East column, global route              2202, 1433  6 buffers  3.249 ns    0.386 ns
Channel B, global route                1680, 1433  5 buffers  3.182 ns    0.413 ns
=====================================  ==========  =========  ==========  ==========

The global-route rows come from routes made again in a session of one corner
(see g1_global_route). On the flow's own routes, the worst setup slack in mode
``func`` at the slow corner was +0.239 ns with the east root and +0.339 ns
with channel B.

Decision
--------

The root stays in the east column. Channel B shortens the trunk by 520 um,
but the tree behind it has farther to go to the east column and the output
flops, and the two roots came out within 0.07 ns of each other in insertion
at every stage, once each way. A tree grown from the pad without a trunk was
0.1 ns shorter in the trial, so the trunk costs little.

What failed
-----------

The first trunk script inserted its buffers after the pad one by one, each
taking the pad's loads, which built the chain backwards: the buffer meant as
the root ended next to the pad and the tree started there. Both trial roots
then gave 3.3 ns. The arrival at each trunk buffer showed it (0.86 ns at the
"root" and 1.33 ns at the buffer beside the pad), and the script now inserts
each buffer behind the one before.

Not run
-------

The channel B variant was not taken to detailed routing.
