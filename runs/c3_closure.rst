c3: closure trials after the first full sign-off
================================================

These layout trials (t1 to t9) took the layout of run s4_signoff towards
closure with the changes after RTL freeze (the deframer's lock rule, with
about 380 more flops). Each ran the flow from the stage that changed, in a
build folder of its own, to the ECO stage, and was judged by the stage
reports on the flow's extraction (nominal rules, so sign-off's figures differ
by up to about 0.2 ns). t1 also started a full sign-off, stopped after the
crossings check failed. The figures of the last trial (t9) come from the
commit before 9c382be with its placement; the release run s5_signoff
rebuilt everything from a clean checkout.

Link lanes
----------

In s4 the lanes had the thinnest func margin of the chip. The path read::

   4.500 v input external delay
   5.496 v g_link_pad[0].g_lane[2].u_pad/p2c (sg13g2_IOPadIn)
   6.182 v hold21845/X (sg13g2_dlygate4sd3_1)   ... seven delay cells ...
  10.027 v u_core.g_link[0].u_link_rx.lanes[2]$_DFF_PN0_/D
   0.241   slack (MET)

The seven delay cells (4.5 ns at slow) served two checks. In mode shift the
lane D pins were timed against ``clk`` with a 0 ns minimum input delay, while
``clk`` reaches the link flops through the core tree and the clock mux, about
2.5 to 3.4 ns late. Those checks are not real: ``scan_en`` holds SCE high, so
the flops take SCD, but the kit's Liberty gives the D checks no SCE
condition. In mode func the capture flops sat at the leaves of deep link
trees (1.2 to 2.1 ns at slow against the 0.78 ns that the specification's
budget allows), and the placer had put them up to 1 mm from their pads, next
to the deframer.

The fixes, in the order the trials found them:

* t1: the shift constraints cut the lane D pins from the link data pads.
  A func cut from the same ports to every SCD pin made the sign-off's
  crossings check take the 24 lane ports as asynchronous, so it was dropped.
* t3: each chain enters through a buffer of its own and the lane-0 pad net
  is kept from repairs. Lane 0 of link 3 then missed func hold by 0.246 ns
  at slow, because its clock came 2.09 ns after the pad; the ECO stage could
  not repair it and failed, as it should.
* t4: the 24 lane flops take their clock from their link's clock mux. Setup
  rose to 4.17 to 4.30 ns, but link 1's mux stood 1 mm from its pad.
* t5: moving only the muxes to the pads left lanes 1 to 3 of link 1 at the
  deframer, 1 mm away, and hold failed by 0.128 to 0.327 ns.
* t6: on the final global placement the lane flops and muxes move to the core
  edge in front of their pads. Lane setup 4.16 to 4.30 ns and hold 0.52 to
  0.67 ns at slow, no delay cells, but the mux alone gave the lane clock pins
  146 to 296 ps of slew at typical, over the clock check's 150 ps.
* t7: a buffer of their own at the mux drives the lane flops (49 ps), and a
  second one the rest of the tree. Without the func cut the scan-in path to
  the first chain flop, a deframer flop at a leaf, carried the hold delay of
  mode shift and left func setup at +0.050 ns.
* t8: each chain starts at lane 0's capture flop, whose clock is early, and
  the margin rose to +0.165 ns on the same kind of path.
* t9: func cuts the path through the chains' entry buffers, where SCE is low.
  The crossings check does not see it as a cut port, because the lane D paths
  stay timed.

.. table:: Lane margins in mode func (ns), worst lane per link

   ======  =================  =================  =================  =================
   Link    s4 setup, slow     s4 hold, fast      t9 setup, slow     t9 hold, slow
           (flow / sign-off)  (flow / sign-off)  (flow)             (flow)
   ======  =================  =================  =================  =================
   link0   0.027 / 0.241      2.255 / 2.250      4.161              0.672
   link1   0.913 / 1.150      1.876 / 1.868      4.275              0.575
   link2   0.532 / 0.783      2.060 / 2.051      4.211              0.524
   link3   0.146 / 0.356      1.917 / 1.918      4.272              0.593
   link4   0.637 / 0.845      1.995 / 1.991      4.298              0.592
   link5   1.113 / 1.322      1.889 / 1.888      4.156              0.600
   ======  =================  =================  =================  =================

The t9 column was read on t6's lane placement, which t9 keeps, with
``flow/lane_report.tcl``. At fast the t6 lanes held 0.78 to 0.83 ns of hold
and 4.74 to 4.79 ns of setup. The sign-off figures of the final layout are
in run record s5_signoff.

Reset and scan enable trees
---------------------------

Synthesis and the timing-driven placer buffered the reset and ``scan_en``
nets as chains. The flow now takes every buffer and inverter off them on the
final global placement and builds a tree of groups of at most eight sinks
within 120 um, then 360 um and 1080 um. The router still adds repeaters about
every 100 um on the upper levels of the reset trees, because a long wire into
reset pins could be flipped by its neighbours, so the core reset keeps more
levels than its four built ones. Figures from ``flow/signal_tree_report.tcl``
at slow on the flow's extraction:

.. table:: Trees before (s4) and after (t9)

   ==========================  =============  =============  =============  =============
   Figure                      Core reset s4  Core reset t9  scan_en s4     scan_en t9
   ==========================  =============  =============  =============  =============
   Sinks                       5,527          5,527          10,178         10,557
   Buffers                     1,156          1,243          1,758          1,716
   Levels                      42             23             18             6
   Delay from the root (ns)    7.286          4.063          8.170          3.723
   Worst transition (ns)       0.435          0.708          2.106          1.113
   Recovery, func (ns)         1.622          1.686          static         static
   Removal, func (ns)          0.724          1.011          static         static
   Recovery, shift (ns)        29.190         31.025         static         static
   Removal, shift (ns)         1.945          2.400          static         static
   ==========================  =============  =============  =============  =============

Recovery and removal are the worst over every reset pin. ``scan_en`` is
constant in both modes, so its delay was timed from ``clk`` at its pin with
the case analysis lifted. The link resets went from 4 to 15 levels to 4 to 9.

Clock skew with OCV
-------------------

The clock report now gives the skew with the 5% derates, each pair of sinks
credited at its last common tree pin. On the frozen layout of s4 it read
0.520 ns at slow (0.400 ns without derates). In t9:

.. table:: Core clock in t9 (ns)

   ======  =========  =====  ===============
   Corner  Insertion  Skew   Skew with OCV
   ======  =========  =====  ===============
   slow    3.237      0.415  0.521
   typ     2.089      0.263  0.344
   fast    1.453      0.185  0.243
   ======  =========  =====  ===============

Sign-off's ``clock_skew_ns`` of 0.936 ns in s4 is the spread of sink arrivals
of ``clk`` in mode shift at slow, where the clock muxes put the six link
domains and the ring on ``clk``. Its two ends were the lockup latch
``scan_lockup_0_0/GATE_N`` at 3.440 ns and
``u_core.g_link[5].u_link_rx.u_fifo.storage[0][5]`` at 2.504 ns, read from
``timing/shift/slow_1p08V_125C/sta.tsv``. In mode func the same spread over
``clk`` alone was 0.321 ns. It is no core-flop skew in operation, and the
requirements' target does not apply to it.

ECO stage
---------

``make eco`` reads the routed database at both corners and modes, extracts
it and passes it through unchanged when nothing misses; a missed check
starts a repair round whose changed nets are routed again. Every trial from
t4 passed through with no change. ``make eco-case`` raised the hold
uncertainty of ``clk`` to 0.25 ns on the t1 layout: hold went from -0.067 to
+0.036 ns, the round routed 17,932 nets again with no router violation, and
the check that a round ran passed.

Not run or not judged
---------------------

The t1 sign-off was stopped after its crossings failure,
so its other checks did not finish.
