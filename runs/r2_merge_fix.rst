r2: the flow of r1 on the merge tree fix
========================================

The RTL changed under r1: the merge tree now keeps its high mark until the
windows behind it are empty (commit 3a904dc). This pass runs the whole flow
of r1_first_route, unchanged, on the new RTL, from synthesis to the detailed
route. Synthesis gave 43,450 cells and 10,064 registers (67 cells fewer), the
core stayed at 2419.2 um, and the placement came out different, with +0.804
ns of setup in ``func`` where p5_read_fences had +0.497 ns. It is the layout
of ``doc/layout.png``.

==============================  ==========  ==========  ===============
Worst slack (ns)                Clock tree  Global      Detailed route
                                            route       
==============================  ==========  ==========  ===============
``func`` slow, setup            +0.111      +0.145      +0.044
``func`` slow, hold             +0.212      +0.226      +0.358
``func`` fast, setup            +0.248      +0.332      +0.365
``func`` fast, hold             +0.100      +0.101      +0.141
``shift`` slow, setup           +4.506      +4.543      +4.296
``shift`` slow, hold            +0.212      +0.226      +0.358
``shift`` fast, setup           +10.000     +10.051     +10.070
``shift`` fast, hold            +0.100      +0.100      +0.141
==============================  ==========  ==========  ===============

==============================  ==============  ==============  ==============
Layout                          Clock tree      Global route    Detailed route
==============================  ==============  ==============  ==============
Standard cells                  54,832          55,518          55,892
Cell area                       1,054,136 um2   1,062,088 um2   1,064,839 um2
Hold buffer share               1.29%           1.45%           1.69%
Utilization                     50.4%           50.5%           50.6%
Insertion, slow                 3.084 ns        3.127 ns        3.231 ns
Skew, slow                      0.247 ns        0.355 ns        0.433 ns
Insertion, fast                 1.571 ns        1.543 ns        1.433 ns
Skew, fast                      0.156 ns        0.209 ns        0.155 ns
Gcell edges over capacity                       0               0
Router violations                                               0
Antenna violations                                              0
Signal wire                                     4.61 m          3.67 m
==============================  ==============  ==============  ==============

On the first detailed route, before the repair on extracted wires, setup in
``func`` missed by 0.068 ns (TNS -0.525 ns) and hold kept +0.018 ns, by the
router's own extraction. One round of that repair gave the figures above.

The router's antenna repair found 157 nets over the ratio after the first
detailed route and mended them with 142 jumpers and 20 diodes, and 3 more
after the repair on extracted wires with jumpers.

As in r1, the global-route slacks are the flow's own and its clock figures
are on routes made again in a session of one corner, where setup in ``func``
kept +0.106 ns and hold in ``shift`` at the fast corner missed by 0.053 ns
on four endpoints.

::

   stage_timing: route func slow setup: WNS 0.044 ns, TNS 0.000 ns, 0 failing endpoints
   stage_timing: route cells: 55892 standard cells, 1064839 um2, hold buffers 17983 um2 (1.69%, limit 8%, met)
   stage_timing: route func slow electrical: 0 slew, 0 capacitance, 0 fanout violations, besides 28 board-side pad pins
   clock_report: slow: insertion 3.231 ns (limit 3.5, met), 3.392 ns with the late derate
   clock_report: slow: skew 0.433 ns from 2.798 to 3.231 (limit 0.6, met)
   clock_report: slow: forwarding chain input at 2.933 ns, -0.027 ns from the latest output flop

The skew on the detailed route is 0.17 ns wider than in r1. The registers of
links 0 and 3, in the north-west corner farthest from the root, arrive up to
0.2 ns after the rest (3.23 ns against 3.05 ns), while the SRAM pins arrive
from 2.80 to 2.89 ns. The forwarding chain's input shares its leaf with seven
output flops. The link and ring trees take 1.33 to 1.61 ns from their pads at
the slow corner and 0.59 to 0.72 ns at the fast one.

Worst paths
-----------

- Setup in ``func`` at the slow corner: the link lanes, as in r1, led by
  ``link4_data[1]`` to ``u_core.g_link[4].u_link_rx.lanes[1]`` (+0.044 ns)
  and ``link4_data[0]`` (+0.045 ns). Their delay cells serve the hold of mode
  ``shift``.
- Hold at the fast corner: the enable of link buffer 4's SRAM from
  ``sram_enable`` (+0.141 ns) and the bunch window's ``access_item`` to
  ``check_item`` registers (+0.141 and +0.143 ns).
- The output port keeps +1.195 ns of setup and +0.662 ns of hold at the slow
  corner and +0.365 ns and +2.243 ns at the fast one.

Not run or open
---------------

The same as in r1_first_route: no sign-off run on the routed DEF (the
sign-off configuration lacks the LEFs of the I/O cells and bond pads), nominal extraction
rules only, unstitched scan chains, no KLayout DRC, LVS, GDS, fill, IR drop
or strict antenna deck, and no typical corner.
