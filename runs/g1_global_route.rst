g1: global route reserves and setup after the hold repair
=========================================================

The global route runs on the layout behind the tree, with both modes read so
that the repair after the route covers ``shift`` too. Two settings were
decided here.

Layer reserves
--------------

The first route kept 65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 in reserve for the detailed router. Usage stayed near 11% of the
whole, but in front of the SRAM pins and in the 20 um gaps of the SRAM stack
the routes needed about 87% of the Metal2 tracks, so 945 gcell edges went
over:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          671197        112276           16.73%             0 /  8 / 2833
   Total          5327176        575847           10.81%             3 / 10 / 3231

With 5% on every layer one Metal4 track stayed over, at the north-west corner
of BUF2 (1285 to 1291 um, 2186 to 2192 um), where nine nets pass between BUF3
and BUF2 through a gcell that the macro half covers. A hundred rounds of the
router did not move it, though the tracks were free. Metal4 and Metal5 carry
no cell pins here, so their reserve was dropped.

=============================  ==================  ==================  ==================
Reserve on Metal2, 3, 4-5      65%, 50%, 15%       5%, 5%, 5%          5%, 5%, 0%
=============================  ==================  ==================  ==================
Gcell edges over capacity      875                 1                   0
Tracks over                    1,986               1                   0
Wire, global route             4.62 m              4.61 m              4.60 m
=============================  ==================  ==================  ==================

The reserves are set in the global route's own hook
(``flow/global_route.tcl``), not in the floorplan. Set in the floorplan they
reach the placer, which read them as congestion and moved cells: the placed
setup slack in ``func`` went from +0.497 to +0.558 ns with the first
settings, and the committed placement came back once they were moved.

Setup after the hold repair
---------------------------

The flow's repair after the route mends setup first and hold last. Its hold
pass resizes cells on paths that met setup, and left the path from the merge
tree's high mark to the head registers of link buffer 1 short again, on the
flow's own routes:

::

   global route, after the flow's repair: func  slow setup   -0.525 ns at u_core.g_link[1].u_link_buffer.head_record[24]$_DFFE_PP0P_/D

That path crosses the core from the east column to channel A. Its worst stage
is an inverter of the smallest size driving 0.42 pF of wire (1.87 ns at the
slow corner). ``flow/global_route_repair.tcl`` now repairs setup once more,
routes the changed nets again and reports each mode and corner. With the
tree's skew bound at 0.45 ns that second repair was needed. With the final
bound of 0.3 ns (c2_skew_bound) the flow's own repair already left +0.239 ns,
and the second one changed nothing.

=================================  ===============  ===============  ===============
Flow's own routes                  Bound 0.45 ns,   Bound 0.45 ns,   Bound 0.3 ns,
                                   flow's repair    second repair    final
=================================  ===============  ===============  ===============
``func`` slow, setup               -0.525 ns        +0.014 ns        +0.239 ns
``func`` slow, hold                +0.182 ns        +0.182 ns        +0.206 ns
``func`` fast, setup               +0.258 ns        +0.258 ns        +0.310 ns
``func`` fast, hold                +0.100 ns        +0.098 ns        +0.101 ns
``shift`` slow, setup              +5.121 ns        +5.121 ns        +4.484 ns
``shift`` slow, hold               +0.182 ns        +0.182 ns        +0.206 ns
``shift`` fast, setup              +10.359 ns       +10.359 ns       +10.131 ns
``shift`` fast, hold               +0.100 ns        +0.098 ns        +0.101 ns
=================================  ===============  ===============  ===============

What failed or went unchecked
-----------------------------

A saved stage keeps only the route guides, so ``make global-route`` times
the saved layout in a session of one corner after routing it afresh. Those
routes differ from the flow's: on them ``func`` misses setup at the slow
corner by 0.580 ns on 39 endpoints (the same merge tree to link buffer
paths), and hold at the fast corner by 0.075 ns on one SRAM data pin. The
in-session figures above are the stage's figures, and the afresh routes a
pessimistic check. The detailed route met both (r1_first_route).
