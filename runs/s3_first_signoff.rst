s3: first full sign-off run, on the stitched layout
===================================================

The first whole ``signoff run`` (``-j 8``, 53 minutes) judged the layout of
commit 861d797: scan chains stitched, the core at 2419.2 um, routed, with
the GDS of ``make gds`` (seal ring and fill). The bench files held
uncommitted edits of the bench engineer at the time.

=====================  =======  ================================================
Check                  Result   Figure or cause
=====================  =======  ================================================
lvs                    pass     26 items
structure, equiv, rtl  pass     scan held functional, 7 lockup latches listed
crossings              pass     9 entries
bench, gatesim         pass
coverage               pass     lines 100%, branches 99.7%
mutants                pass     28 of 30 (93.3%), 19 of 20 control (95%)
constrained            pass     the scan data pins are stitched
power, ir              pass     77.1 mW, 0.45% drop (5.4 mV)
slack                  fail     setup -0.156 ns in func at slow, 3 endpoints
electrical             fail     2 pins over 300 fF at slow (333 and 322 fF)
drc                    fail     3,166 markers, fill wider than 5 um, one window
                                of Metal3 under 25%
routing                open     66 bond-pad ports on TopMetal2 (listed)
record                 error    no row in ``runs/signoff.csv`` yet
=====================  =======  ================================================

Setup and capacitance
---------------------

The failing path runs from ``u_merge_tree.high_time[1]`` to
``g_link[0].u_link_buffer.join_count[1]``, the high mark's broadcast to the
link buffers across the core. Two cells on it drive long wires with small
drivers: ``rebuffer15453`` (``sg13g2_inv_2``, 334 fF, 1.05 ns slew) and
``remap24399`` (``sg13g2_nor2b_2``, 299 fF, 1.93 ns slew). The flow had
judged this path at +0.095 ns on its own extraction, but sign-off extracts
its slow corner at 1.12 times the nominal capacitance. So the flow now
repairs slew and capacitance before routing with 30% of each limit in hand
(``CAP_MARGIN``, ``SLEW_MARGIN``), and the repair on the extracted routes
aims for 0.2 ns of setup slack. The routed repair cannot take over the slew
repair: with it, the router stopped with an internal error (LPN-0009) on the
core's top row.

The outline was frozen in the same step (core 2388.96 um, die 3114.72 um).
On that layout sign-off gave +0.241 ns setup and +0.118 ns hold, with no
slew or capacitance miss (``--only slack,electrical``, trial lead-flow2).

DRC
---

The fill script drew Metal1 to Metal5 fill in squares that merge into
shapes wider than the 5 um limit of rule MFil.a2 where they touch, and left
one 800 um window of Metal3 under its 25% minimum (M3Fil.h). The markers
Pad.fR between the kit's bond pad and its pad cell are noted by sign-off and
not counted.

Figures of the run: clock latency 2.81 ns, port skew 0.214 ns, utilization
50.4%, 57,363 cells, 1.074 mm2 of cells, 3.91 m of signal wire. Sign-off's
``clock_skew_ns`` reads 0.97 ns; the flow's clock report of the same layout
gives 0.450 ns over every core flop and SRAM clock pin at slow.
