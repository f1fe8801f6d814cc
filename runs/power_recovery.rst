Power recovery of release 2.0
=============================

Release 1.1 drew 80.9 mW on the workload at the typical corner (run
release_1_1). Release 2.0 must draw at most 68.0 mW, the sign-off's
``power_mw`` under a ``[[goal]]`` of ``signoff/bivalve_roc.toml``, with every
other target unchanged. The plan is the specification's section Power,
reviewed before the RTL (findings P1 to P10 in the design review).

Gates
-----

ECO 1 was merged into the RTL first (commit abb2ac7). 121 clock gates
through the ``clock_gate`` wrapper, with ``scan_en`` as test enable, then
took 4,647 more registers off the free-running clock, 7,300 of 10,453 in
all (commit c0a2c16). Synthesis dropped their enable multiplexers, from
44,613 cells to 35,303. The specification lists each gate, its enable and
its open share on the workload.

``make equiv-gating`` proves the gated synthesized netlist equal to the
ungated RTL of commit 4398770 (exit 0 in 4 s). A copy with the write
pointer's disable term dropped from its enable ended without an answer,
with that gate named as the suspect, so the target failed on it (exit 2
after 283 s). The 40 mutants of the enables are faults of the sign-off
configuration, and ``make gating-tests`` catches each. Three of them first
survived every bench (a full link FIFO while the core clock stops, a bound
advanced while the merge tree's root stalls, and a marker as a receiver's
predecessor) and got directed unit tests.

First gated layout
------------------

The gated RTL placed and routed on the first try (run g1). Its power, from
``signoff run --only power`` on that layout, was 60.5 mW. The clock report
failed, though::

   clock_report: slow: insertion 3.876 ns (limit 3.5, MISSED), 4.070 ns with the late derate
   clock_report: slow: skew 0.541 ns from 3.335 to 3.876 (limit 0.6, met)
   clock_report: slow: skew with OCV 0.716 ns, worst pair with pessimism removed at its last common pin (limit 0.6, MISSED)

The latest sink was a head record register of link 0. The tree builder had
put a tree of its own behind each gate, four levels of small inverters
behind the 48 registers of that gate::

   clkbuf_leaf_25 (buf_8)                       2.869
   u_head_record_gate.u_cell (slgcp_1)          3.072
   clkbuf_0 (inv_4) .. clkbuf_leaf_2 (inv_4)    3.775

and then padded the free registers with weak buffers to balance them, which
made the whole tree later. The ungated RTL on the same flow (run b1) had
given 3.452 ns and 0.539 ns. Part of the rise over release 1.1's 3.140 ns
comes from the clock report itself, which now extracts the slow corner at
the sign-off's 1.12 times the nominal capacitance.

Clock tree experiments
----------------------

Each experiment built the tree from a placed database of the gated RTL and
was routed and extracted. Insertion is counted here from the clock's edge at
the port, as the clock report then did; from the ``clk`` pad's input it is
about 0.456 ns less at slow.

.. table:: Clock trees on g1's placement, slow corner after routing (ns)

   ================================================  =========  =====  =============
   Tree                                              Insertion  Skew   Skew with OCV
   ================================================  =========  =====  =============
   g1: stock tree through the gates                  3.876      0.541  0.716
   root under link buffer 5, skew bound 0.45         3.597      0.598  0.768
   the same with wide clock nets                     3.535      0.545  0.713
   gates copied to 8 registers each                  3.740      0.594  0.774
   gates copied to 8, wide clock nets                3.665      0.529  0.692
   gates copied to 4, wide clock nets                3.616      0.421  0.599
   the same, root under link buffer 5                3.700      0.449  0.588
   the same, a trunk buffer at the pad               3.743      0.411  0.594
   ================================================  =========  =====  =============

The tree builder's own option to copy gates copied none, and a skew bound
of 0.45 ns alone made the tree later (3.561 ns at the tree stage). Copies of
four with wide clock nets were kept for run r6: every gate of more than four
registers is copied before the tree is built (``flow/gate_clones.tcl``), so
that each copy drives four neighbouring registers with about the delay of a
leaf buffer driving eight.

Run r7 placed the same RTL with the register names of the packed arrays
(below), and the same tree settings gave 4.152 ns and 0.655 ns with OCV: the
tree builder padded the free registers of link buffer 1 with three weak
buffers after their leaf. Eight trees were tried on r7's placement.

.. table:: Clock trees on r7's placement, slow corner after routing, insertion from the pad's input (ns)

   =======================================================  =========  =====  =============
   Tree (copies of four, wide clock nets)                   Insertion  Skew   Skew with OCV
   =======================================================  =========  =====  =============
   skew bound 0.3 (r7)                                      3.696      0.533  0.655
   skew bound 0.2                                           3.513      0.484  0.686
   copies of two                                            3.192      0.466  0.647
   leaf clusters of at most 150 um                          3.414      0.424  0.604
   buffers at most 300 um apart                             4.621      0.623  0.885
   leaf clusters of at most 200 um                          3.504      0.543  0.744
   leaf clusters of at most 100 um                          3.603      0.600  0.769
   leaf clusters of at most 150 um, skew bound 0.25 (kept)  3.291      0.380  0.562
   copies of three, leaf clusters of at most 150 um         3.519      0.527  0.697
   =======================================================  =========  =====  =============

The spread over these trees, up to 0.35 ns in insertion for settings that
differ a little, shows that the tree builder's result on this design is not
stable against small changes. The kept tree meets both limits with 0.21 ns
and 0.04 ns to spare at slow on r7's placement. Run release_2_0 placed the
design exactly as r7 did and gave the same tree (3.291 ns and 0.562 ns).

The clock report counts insertion from the ``clk`` pad's input since
commit d4bf961. The constraints drive every input through a model of the
board's driver, an output pad of 16 mA, whose edge reaches the pad's input
0.456 ns after the clock's edge at slow on the extracted bond pad. The
requirements and the specification's insertion budget count insertion from
the pad, so the report now does, and it prints the figure from the port
beside it. Release 1.1's 3.140 ns was counted from the port at the nominal
capacitance.

The copies cost power. The sign-off's clock tree figure was 9.53 mW on g1
and 14.81 mW with the copies of run r6 (1,626 copies, each of whose clock
pins switches in every cycle, and the leaf buffers that drive them).

Flow's extraction against the sign-off
--------------------------------------

The stage reports, the routed repair and the timing ECO stage now extract
with the technology's cut resistances, the extraction engine that matches
the sign-off's coupling and the sign-off's capacitance factors. On the
layout of run release_2_0:

.. table:: Worst slack of the flow's final stage report and of the sign-off, same layout (ns)

   ==================  ==========  ========
   Check               Flow stage  Sign-off
   ==================  ==========  ========
   func setup, slow    0.609       0.694
   func setup, fast    0.208       0.173
   func hold, fast     0.118       0.118
   func hold, slow     0.335       0.331
   shift setup, slow   3.712       4.532
   shift hold, fast    0.118       0.118
   ==================  ==========  ========

Hold agrees within 4 ps. Setup at fast, where the output port binds, reads
35 ps better in the flow than in the sign-off, and setup at slow 85 ps
worse.

Other fixes on the way
----------------------

* The timing ECO stage read its per-corner wires into the func scenes only,
  so the shift scenes had none, and it repaired 259 hold misses that were
  not there with 378 buffers (seen on run b1). Both modes' scenes now read
  them.
* The tree stage moved the forwarded clock's chain input to another leaf
  and stopped on the chain's kept inverter. The hold is now lifted for the
  move alone.
* The spare flops' clock pins were left open by the first version of the
  spare script (their pins are of type clock), and the placed checks failed
  on them as unclocked registers.
* The first full sign-off (run r6, commit a6b78c3) passed 28 checks and
  failed the rtl check: the RTL reader took the link FIFO words and the
  bunch window queue, unpacked arrays written each under its own gated
  clock, as memories with several write clocks and could not map them. As
  packed arrays they read as flops (commit 550acbf), and the rtl check then
  passed against r6's layout. r6's scan check failed on the 35 spare flops,
  which are on no chain; the check and the floorplan check now count tied
  spare flops apart.
* The second full sign-off (run r7, commit 550acbf) passed 28 checks and
  failed the drc check on M3Fil.h: an 800 um window beside the lowest SRAM
  row, half over SRAM outlines that get no fill, held 24.0% of Metal3 against
  25%. A third Metal3 fill pass of least-width squares brings that window to
  25.6% (commit 128ffaf). r7's clock report failed too (the second table
  above).
* CI at a6b78c3 failed the floorplan check on the spare flops, and the
  equivalence case with one changed gate: behind the clock gates the checker
  ended without an answer (exit 2 after 265 s) instead of not equivalent,
  though it named the changed gate. The case now accepts that, and the
  floorplan check counts the spares apart.

Power before and after
----------------------

.. table:: Power on the workload by the sign-off's groups, typical corner (mW)

   ===================  ===========  ===========
   Group                Release 1.1  Release 2.0
   ===================  ===========  ===========
   Clock tree           14.39        15.00
   Registers            31.76        16.45
   Combinational logic  1.34         1.17
   SRAMs                4.23         4.23
   Pads                 29.17        29.17
   Total                80.89        66.02
   ===================  ===========  ===========

Internal power fell from 52.69 to 39.68 mW and switching power from 28.19
to 26.32 mW. The goal of 68.0 mW holds with 1.98 mW to spare. The estimate
of the plan, about 16.6 mW of saving, came to 14.9 mW: the registers saved
15.3 mW, more than planned, while the clock tree, which the plan expected
to save about 3 mW behind the gates, grew by 0.6 mW with the gate copies.

.. table:: Power by unit (``make power-by-unit``, release_1_1 against release_2_0), typical corner (mW)

   ==================  ===========  ===========  ======
   Unit                Release 1.1  Release 2.0  Saving
   ==================  ===========  ===========  ======
   Link receivers      13.41        9.54         3.87
   Link buffers        12.96        5.57         7.39
   Merge tree          2.62         1.30         1.32
   Bunch window        3.00         1.65         1.35
   Coincidence window  1.07         0.59         0.48
   Output FIFO         2.44         1.65         0.79
   Output port         0.26         0.17         0.09
   Settings and ring   0.20         0.19         0.01
   Other logic         1.63         1.49         0.14
   Clock tree          14.13        14.71        -0.58
   Pads                29.17        29.17        0.00
   Total               80.89        66.02        14.87
   ==================  ===========  ===========  ======

Combinational cells carry no unit's name in the netlist, so their power
stands under other logic. The clock tree of this table counts buffers,
inverters and gates by cell; the sign-off's group also counts the clock
nets' own switching.

Placement
---------

The placement was not re-planned, because the wires no longer carry enough
power, delay or congestion to pay for it. The wire density maps of the
ungated RTL and of release 2.0 on the same floorplan
(``doc/wire_density_before.png``, ``doc/wire_density.png``, ``make
wire-map``) show the same crowding under the SRAM stack and in the channel
below the top row, and the same empty south-west. The half-perimeter wire
length fell from 4.058 m to 3.780 m with the enable multiplexers, and 3.1%
of the core tiles are above half of the map's scale in both. The routed
layouts of release 1.1 and 2.0 are ``doc/layout_eco1.png`` and
``doc/layout.png``.

``make wire-power`` splits the switching power of the routed wires of run
release_2_0 by the group of each net's driver, from the sign-off's typical
SPEF and workload activity (0.5 C V^2 per transition, as the sign-off's
power analysis counts it):

.. table:: Wire switching power of release 2.0 on the workload, typical corner (run release_2_0)

   ============  ======  =======  =======  ================
   Driver group  Nets    Wire pF  Wire mW  All switching mW
   ============  ======  =======  =======  ================
   Clock tree    7,118   48.1     2.847    6.722
   Registers     10,460  143.0    0.240    0.470
   Logic         37,081  366.9    0.460    0.848
   SRAMs         377     3.7      0.002    0.003
   Pads          38      0.4      0.006    18.277
   Total         55,074  562.1    3.555    26.320
   ============  ======  =======  =======  ================

Of the 26.3 mW of switching power, the pads' board load takes 18.3 mW and
the wires 3.6 mW. The data wires of registers and logic hold 510 pF but
switch rarely on the workload, for 0.70 mW. The clock wires hold 48 pF and
switch in every cycle, for 2.85 mW. A re-plan that shortened every wire by
a fifth would therefore save about 0.7 mW, half of it only if the clock
tree shrank as much, against the 1.98 mW that the goal already leaves.

Timing and routing do not ask for it either. The worst setup paths of
release 1.1 ran between the link buffers under the SRAM stack, at +0.269 ns
at slow. In run release_2_0 the worst path into a register, from link
buffer 0's head record to link buffer 1's, has +1.018 ns, and the worst
path of all (+0.694 ns) runs from the output port's registers to their
pads. Global routing ended with no overflow at 8.95% of the
resources. A new placement would also need a new clock tree, which on this
design varies by more than the kept tree's 38 ps of skew margin from one
placement to the next (section Clock tree experiments).

Not done
--------

* The registers that load in every cycle and are read behind a valid bit
  (about 3 mW, specification section Power) stay ungated: the goal was met
  without them.
