r1: first pass through detailed routing
=======================================

This pass takes the placement of p5_read_fences, unchanged, with the RTL
before commit 3a904dc (r2_merge_fix repeats it on that commit), through the clock
tree, the global route and the detailed route with antenna repair and fill
cells, with ``make cts``, ``make global-route`` and ``make route``. The clock
tree has its trunk to a root in the east column (c1_clock_root) and a skew
bound of 0.3 ns (c2_skew_bound). Both modes are repaired at both corners after
the tree, after the global route and on the extracted routes.

Figures
-------

Slack is read in one session per mode and corner, except for the global
route, where the flow's own routes are only in the flow's session
(g1_global_route). Wires are estimated from the placement after the tree and
extracted with the flow's nominal rules after the detailed route. TNS is zero
wherever the worst slack is positive.

==============================  ==========  ==========  ===============  ===============
Worst slack (ns)                Clock tree  Global      Detailed route,  Detailed route
                                            route       before repair    
==============================  ==========  ==========  ===============  ===============
``func`` slow, setup            +0.078      +0.239      +0.027           +0.036
``func`` slow, hold             +0.169      +0.206      +0.083           +0.327
``func`` fast, setup            +0.160      +0.310      +0.324           +0.305
``func`` fast, hold             +0.100      +0.101      +0.028           +0.143
``shift`` slow, setup           +4.479      +4.484      +4.153           +4.153
``shift`` slow, hold            +0.169      +0.206      +0.084           +0.327
``shift`` fast, setup           +10.121     +10.131     +10.058          +10.058
``shift`` fast, hold            +0.100      +0.101      +0.028           +0.143
==============================  ==========  ==========  ===============  ===============

==============================  ==============  ==============  ==============
Layout                          Clock tree      Global route    Detailed route
==============================  ==============  ==============  ==============
Standard cells                  54,790          55,447          55,866
Cell area                       1,050,893 um2   1,058,047 um2   1,061,326 um2
Hold buffers                    11,576 um2      14,510 um2      17,654 um2
Hold buffer share               1.10%           1.37%           1.66%
Utilization                     50.3%           50.5%           50.5%
Insertion, slow                 3.161 ns        3.249 ns        3.214 ns
Skew, slow                      0.243 ns        0.386 ns        0.262 ns
Insertion, fast                 1.535 ns        1.600 ns        1.435 ns
Skew, fast                      0.194 ns        0.346 ns        0.135 ns
Gcell edges over capacity                       0               0
Router violations                                               0
Antenna violations                                              0
Signal wire                                     4.60 m          3.64 m
==============================  ==============  ==============  ==============

The clock figures of the global route are on routes made again in a session
of one corner (g1_global_route). The insertion with the 5% late derate is
3.375 ns on the detailed route. The hold buffer share counts the cells that
hold repair inserted against all standard cells, fill cells left out.

::

   stage_timing: route func slow setup: WNS 0.036 ns, TNS 0.000 ns, 0 failing endpoints
   stage_timing: route cells: 55866 standard cells, 1061326 um2, hold buffers 17654 um2 (1.66%)
   stage_timing: route func slow electrical: 0 slew, 0 capacitance, 0 fanout violations, besides 28 board-side pad pins
   clock_report: slow: insertion 3.214 ns (limit 3.5, met), 3.375 ns with the late derate
   clock_report: slow: skew 0.262 ns from 2.952 to 3.214 (limit 0.6, met)
   clock_report: slow: forwarding chain input at 3.107 ns, -0.025 ns from the latest output flop

Clock tree
----------

Six ``sg13g2_buf_16`` form the trunk from the ``clk`` pad (2849 um) to the
root at (2202, 1433) um. The root's output arrives at about 1.2 ns at the
slow corner. The forwarding chain's input sits on a leaf that also clocks
three output flops, so ``out_clk`` leaves the tree with the port data. The
SRAM clock pins arrive from 2.952 to 3.082 ns, inside the spread of the flops.
The link and ring clocks have trees of their own behind their clock muxes,
1.31 to 1.55 ns from their pads at the slow corner.

Worst paths
-----------

The worst setup path in ``func`` is a link lane, the same in every link:

::

   Startpoint: link4_data[1] (input port clocked by link4_clk)
   Endpoint:   u_core.g_link[4].u_link_rx.lanes[1]$_DFF_PP0_
   4.850 input, 1.202 pad, 4.430 in seven sg13g2_dlygate4sd3_1, 10.632 arrival
   10.668 required, +0.036 slack

The seven delay cells are hold repair for mode ``shift``, where the lanes are
tester inputs with no minimum delay against ``clk``, and the link flops are
clocked by ``clk`` through their clock mux about 3 ns after the pad. A delay
cell is about 2.5 times slower at the slow corner than at the fast one, where
hold binds, so the lanes' 4.45 ns of setup in ``func`` are nearly spent.

The next setup paths are the bounded asynchronous ``rst_n`` paths into the
output and link buffer registers (+0.118 ns against the 10 ns bound), which
carry shift-mode hold cells of their own. The merge tree's broadcast to the
link buffer heads, the worst path after placement, keeps more than that.

The worst hold paths at the fast corner are SRAM inputs: the write enable of
link buffer 4 (+0.143 ns), the bunch table's address (+0.144 ns) and the
output FIFO's address (+0.145 ns). The output port keeps +1.024 ns of setup
and +0.635 ns of hold at the slow corner and +0.305 ns and +2.234 ns at the
fast one.

What failed
-----------

The first detailed route was timed without repair on the extracted wires and
kept only +0.027 ns of setup and +0.028 ns of hold. ``flow/route_repair.tcl``
now repairs both modes on the extracted routes with 0.1 ns in hand. Its
first run stopped in the router's slew and capacitance repair with an
internal error in the third round. The only pins over their limits there are
the output pads at the 8 pF board load, so that repair is left out, and the
hook's two rounds kept +0.036 ns of setup, short of the 0.1 ns aim, and
+0.143 ns of hold.

Not run or open
---------------

- Sign-off timing on the routed DEF: ``signoff run ... --only
  slack,clocks,electrical,corners,parasitics`` on
  ``build/flow/results/final.def`` stopped while reading the DEF, because the
  sign-off configuration names no LEF for the I/O cells (pads, corners and
  fillers) or the bond pads (``unknown library cell referenced
  (bondpad_70x70)``, ``(sg13g2_Corner)``). The figures above use
  the flow's nominal extraction rules, while sign-off extracts with maximum
  RC at the slow corner and minimum RC at the fast one, so the +0.036 ns of
  setup and the +0.143 ns of hold may not hold there.
- The electrical counts leave out the board-side pins of the output pads,
  which the sign-off configuration lists under ``[[timing.macro_pin]]``.
- Scan chains are not stitched, so no shift path through a scan data pin is
  timed, and the hold repair of those paths is still to come.
- KLayout DRC and LVS, the GDS merge, metal fill, IR drop and the stricter
  antenna deck were not run. The antenna count is the router's own.
- The typical corner was not timed.
