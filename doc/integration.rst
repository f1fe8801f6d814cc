=============================
Bivalve-ROC integration notes
=============================

Bivalve-ROC is one square die with a full pad ring, seal ring and fill,
wire-bonded chip-on-board on the module board. One chip serves each module
and its six front-end chips. These notes cover what you need to place it on
the board, bring it up and test it. The die size, the pad ring and the
timing behind every port are derived in the Bivalve-ROC specification, and
every port's meaning and format is in the Bivalve-ROC interface.

The measured figures below come from run release_2_1, a ``make signoff``
from a clean checkout of commit 04acc12 that built release 2.0 and ECO 2 to
GDS, passed every check of the sign-off command on both and every check of
the project's own, and wrote the hand-off views of the ECO layout (record
in ``runs/release_2_1.rst``), unless a table names another run. Run
release_2_0 gave release 2.0's figures, run release_1_1 release 1.1's, and
runs s6_signoff and release_1_0 release 1.0's (records in ``runs/``).

Release 2.1
===========

Release 2.1 is release 2.0 with ECO 2, a metal-only change on release
2.0's routed layout. ``STATUS`` gains bits [29:24], ``busy_seen``, which
record which link has been busy since the last run arm or core reset
(Bivalve-ROC interface, section Busy history). A chip whose links are never
busy reads ``STATUS`` as release 2.0 does, and every other register, port
and outcome is unchanged. What changes for you:

* the masks Via1, Metal2, Via2, Metal3, Via3 and Metal4, and the fill of
  Metal2 to Metal4; every other mask, Metal1 and Metal5 included, equals
  release 2.0's (``make eco2-masks``, run release_2_1);
* 30 of the 490 spare cells are in use (run record eco2_busy_seen), so
  460 remain, among them 29 flops;
* the clock tree has six more sinks, the spare flops in use, on existing
  leaves; insertion and skew are as in release 2.0 (section Clock report);
* the six new flops stay off the scan chains, whose order and lengths are
  release 2.0's (section Scan);
* the hand-off views, pad list, clock report and layout picture come from
  the ECO layout.

The ECO is built by ``make eco2`` on top of release 2.0's build, in
``build/eco2``, and ``make signoff`` builds and signs off both. Its
sign-off configuration is ``signoff/bivalve_roc_eco2.toml``, and the run
records eco2_busy_seen and release_2_1 give its figures.

Release 2.0
===========

Release 2.0 has release 1.1's function, register map, port timing and
access outcomes, on a new layout in the same outline, with the same pads,
bonding diagram and pad ring. It draws less power on the workload, 65.8 mW
against 80.9 mW (Bivalve-ROC specification, section Power), because 121
clock gates take 4,647 more registers off the free-running clock. What
changes for you:

* every mask but the pad ring's, since the core was placed and routed anew;
* the clock tree, which now runs through 1,862 clock gates, the RTL's 236
  and the copies that the flow makes of every gate of more than four
  registers (section Clock report);
* 490 spare cells in 35 groups over the core (below), for a later
  metal-only fix;
* the scan chains, whose order changed with the placement while their
  lengths stayed (section Scan);
* the hand-off views, pad list, clock report and layout picture, which come
  from the release 2.0 layout.

The spare cells stand at the points of an 8 by 8 grid over the core, less
the points on a macro or its halo, each group named ``spare_C_R`` after its
column and row. A group holds two ``sg13g2_inv_1``, one ``sg13g2_inv_4``,
two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one ``sg13g2_mux2_1``, one
``sg13g2_buf_1``, one ``sg13g2_buf_4`` and one ``sg13g2_sdfrbpq_1``, numbered
1 to 11 in that order (``spare_C_R_N``), and three ``sg13g2_tielo`` cells
(``spare_C_R_tieN``) that tie every input low, the flop's clock, reset and
scan pins included. To use a spare, cut its input from the tie net
(``spare_C_R_lowN``) and wire it in on metal. The spare flop is on no scan
chain.

Release 2.0 is built by ``make`` from the main line (``make gds``), and
release 2.1 by ``make eco2`` on top of it. Release 1.1 is built
from commit 2dd6a05 (``make eco1`` there builds it on top of release 1.0 in
``build/eco1``) and release 1.0 from commit faec5d0. The run records
release_2_0 and power_recovery give release 2.0's figures and how they
compare with release 1.1's.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds the hysteresis of
``busy`` and the register ``BUSY_HYSTERESIS`` at 0x406 (Bivalve-ROC
specification, section Link buffer, and Bivalve-ROC interface, section
Register map). With the register at its reset value of 0 the chip behaves
as release 1.0. The ECO was made on release 1.0's routed layout, and the
sign-off's frozen check holds the ports, pin shapes and order, the outline,
the place of every kept cell and the clock tree to release 1.0's (ECO 1
plan, section What stays frozen). The pads, the bonding diagram, the power
grid, the board timing and the clocking below are therefore the same for
both releases. What changes for you:

* the register ``BUSY_HYSTERESIS`` and the release of ``busy``;
* the scan chains, each one or two flops longer (section Scan);
* the timing models, SPEF and netlists of the hand-off, which come from the
  ECO layout (``make eco1-handoff`` at commit 2dd6a05 writes them into
  ``build/eco1/handoff``);
* the masks below.

.. table:: Masks of release 1.1 against release 1.0 (two final GDS files, ``eco/mask_diff.py``)

   ======================================  ==========================================
   Masks                                   Release 1.1
   ======================================  ==========================================
   Activ, GatPoly, pSD, NWell, Cont        Changed where cells were added or removed
   Metal1 to Metal5, Via1 to Via4          Changed on the rerouted nets, fill included
   nSD, Activ and GatPoly fill             Unchanged
   TopVia1, TopMetal1, TopVia2, TopMetal2  Unchanged
   ======================================  ==========================================

Release 1.1 is built from commit 2dd6a05 (``make eco1`` there builds it on
top of release 1.0 in ``build/eco1``) and release 1.0 from commit faec5d0.
The main line now holds ECO 1 in its RTL and builds release 2.0 on a new
layout. The run records release_1_1 and eco1_busy_hysteresis give the
figures of the ECO layout and how they compare with release 1.0's.

Pads
====

.. list-table:: Pads by side
   :header-rows: 1
   :widths: 10 60 30

   * - Side
     - Signal pads
     - Supply pads
   * - North
     - ``link0_clk``, ``link0_data[3:0]``, ``link1_clk``, ``link1_data[3:0]``,
       ``link2_clk``, ``link2_data[3:0]``
     - two VDD, two VSS, one IOVDD, one IOVSS
   * - West
     - ``link3_clk``, ``link3_data[3:0]``, ``link4_clk``, ``link4_data[3:0]``,
       ``link5_clk``, ``link5_data[3:0]``
     - two VDD, two VSS, one IOVDD, one IOVSS
   * - East
     - ``out_clk`` in the middle, ``out_frame``, ``out_data[23:4]``
     - two VDD, two VSS, one IOVDD, one IOVSS
   * - South
     - ``clk`` next to the south-west corner, ``ring_clk``, ``ring_in``,
       ``ring_load``, ``ring_out``, ``rst_n``, ``orbit``, ``busy``,
       ``scan_en``, ``test_mode``, and ``out_data[3:0]`` at the east end
     - two VDD, two VSS, one IOVDD, one IOVSS

The full pad list (``doc/pads.rst``) gives each pad's number, side, order on
its side, signal or supply net, direction, pad cell, supply domain and bond
pad centre, and ``doc/bonding.svg`` draws the bonding diagram. Both are
generated by ``checks/pads.py`` from the routed layout and the flow's pad list
(``flow/pads.csv``), and the committed copies come from the s6_signoff
layout. They are the same as those of the s4_signoff layout, because the pad
ring did not change. ``make check-pads`` regenerates them and fails when a pad is missing,
on the wrong side, out of order or off its bond pad. The core clock pad stays
at the south-west corner, where the previous module board expects it.

Bonding
=======

Every pad gets one bond wire, the supply pads included. The IR-drop figures
below assume that every supply pad is bonded, so none may be left open.

Each bond pad is a 70 um square on TopMetal2 at the outer edge of its pad
cell. The bond pad pitch differs by side, so check the wire angles on the
east side first.

.. table:: Bond pad pitch (s6_signoff layout)

   =====  ====  ==========
   Side   Pads  Pitch (um)
   =====  ====  ==========
   North  21    116
   East   28    88
   South  20    121
   West   21    116
   =====  ====  ==========

The output window is set inside the chip and assumes that ``out_clk`` and
the data reach the receiver with the same delay. Keep the bond wires of the
east side similar in length, and route ``out_clk``, ``out_frame`` and
``out_data`` on the board with matched lengths, because any difference in
flight time moves the window one for one. The output timing assumes 8 pF
on each output, trace and receiver together.

Supplies
========

.. list-table:: Supplies
   :header-rows: 1
   :widths: 15 20 65

   * - Supply
     - Nominal
     - Notes
   * - VDD, VSS
     - 1.2 V
     - Core, SRAMs and the core side of every pad. Timed from 1.08 to
       1.32 V.
   * - IOVDD, IOVSS
     - 3.3 V
     - Pad drivers and receivers. Timed from 3.0 to 3.6 V. Every signal
       port is a 3.3 V CMOS level.

Hold ``rst_n`` low until both supplies are stable and the clocks run, then
follow the reset sequence below.

Clocks
======

.. list-table:: Clocks and their sources
   :header-rows: 1
   :widths: 22 28 50

   * - Clock
     - Source
     - Notes
   * - ``clk``
     - Board oscillator, 100 MHz
     - The forwarded clock is made from its falling edge, so its high time
       must lie between 4.75 and 5.6 ns and its fall time at the pad must
       stay below 1.9 ns (Bivalve-ROC specification, section Output window).
   * - ``link0_clk`` to ``link5_clk``
     - Each front-end
     - Asynchronous to ``clk`` and to each other. A stopped link clock is
       detected and counted, and the link relocks when it returns.
   * - ``ring_clk``
     - Board controller, 10 MHz
     - Asynchronous. It must run during the chip reset.
   * - ``out_clk``
     - This chip, to the receiver
     - Sample ``out_frame`` and ``out_data`` on its rising edge.

Board timing
============

The board must meet the windows in the first table. Each is measured at the
chip's pads, against the rising edge of the clock named. The second table
gives the worst slack found on each interface, with 5% OCV, the clock
uncertainties and 8 pF on every output.

.. table:: What the board must meet

   ======================================  ==============  ======================================================
   Ports                                   Clock           Window
   ======================================  ==============  ======================================================
   ``linkN_data[3:0]``                     ``linkN_clk``   Lanes change between 1.0 and 4.5 ns after the edge
                                                           and are captured on the next edge.
   ``out_frame``, ``out_data[23:0]``       ``out_clk``     The chip holds them from 1.0 ns after the edge to
                                                           5.0 ns before the next one. The receiver needs at
                                                           most 5.0 ns of setup and 1.0 ns of hold.
   ``ring_in``, ``ring_load``              ``ring_clk``    Change between 0 and 40 ns after the edge.
   ``ring_out``                            ``ring_clk``    Valid from 40 ns before the next edge. It changes
                                                           about 6 ns after the edge at the slow corner.
   ``busy``                                none            Changes within 10 ns of a ``clk`` edge. Sample it
                                                           through a synchronizer.
   ``rst_n``, ``orbit``                    none            Asynchronous, synchronized inside the chip.
   ======================================  ==============  ======================================================

.. table:: Worst slack per interface in ns (mode func, s6_signoff)

   ==============================  ==========  ======  ======  ======
   Interface                       Check       Slow    Typ     Fast
   ==============================  ==========  ======  ======  ======
   Link lanes                      setup       4.120   4.475   4.712
   Link lanes                      hold        0.644   0.761   0.830
   Output port                     setup       0.944   0.553   0.287
   Output port                     hold        0.893   1.783   2.345
   ``ring_in``, ``ring_load``      setup       50.625  54.143  56.083
   ``ring_in``, ``ring_load``      hold        3.142   1.862   1.178
   ``ring_out``                    setup       51.507  54.725  56.352
   ``ring_out``                    hold        6.898   3.995   2.595
   ``busy``                        max delay   4.873   6.889   7.861
   ==============================  ==========  ======  ======  ======

The figures come from the sign-off command's path tables of run s6_signoff,
with its extraction, worst over every port of the interface.

Each link's lane capture flops stand next to their pads and take their
clock from the link's clock mux through a buffer branch of their own, which
the flow delays until it arrives within 0.3 ns of the mean of the link's
registers. The hold repair left at most one delay cell and up to five
buffers between each lane pad and its capture flop in the s6_signoff layout,
so the lanes keep about 4.1 ns of setup margin at slow. In the s4_signoff
layout the lanes had five to seven delay cells and 0.24 ns of setup slack.
The output port is tightest in setup at the fast corner and in hold at the
slow corner, as the specification's window budget predicts. Its 0.323 ns at
fast is the smallest setup slack of the chip in mode ``func`` in these
reports.

Reset and run start
===================

Bring the chip up and open a run in this order:

#. Start ``clk``, ``ring_clk`` and the link clocks of the front-ends that
   are powered.
#. Hold ``rst_n`` low for at least 400 ns with every clock running, then
   release it. ``busy`` falls once the core has left reset.
#. Begin ring transactions on the fourth rising edge of ``ring_clk`` after
   ``rst_n`` rises, or later.
#. Write the fill-pattern table for every bucket from 0 to ``HARMONIC`` - 1.
   The table is not cleared by reset, so write it after every power-up.
#. Write ``START_ORBIT``, ``COINC_TIME``, ``HARMONIC``, ``GATE_ENABLE`` and
   ``BUSY_THRESHOLD``. Choose ``START_ORBIT`` as an orbit that no front-end
   has reached yet when the next step executes.
#. Write ``CONTROL`` with the links you use enabled, ``merge_hold`` set and
   ``run_arm`` set. This arms the run while the tree holds still.
#. Read ``STATUS`` until every enabled link shows both locked and present. A
   link becomes present with its first hit or marker at or after
   ``START_ORBIT``.
#. Write ``CONTROL`` with the same enables, ``merge_hold`` clear and
   ``run_arm`` clear. The merge starts, and the first event is preceded by
   an orbit word.

``merge_hold`` keeps the tree from taking records while the links join one
by one. Without it, the first link to join would move the high mark, and the
first records of a link that joins later would be dropped as late. If a
link does not become present within a few orbits (front-end off, or not
locked), disable it before you clear ``merge_hold``, because a present link
without data holds up the merge.

To end a run, clear every link enable. The window then releases every
entry it holds, and the output FIFO drains. To start the next run, repeat
from the step that writes ``START_ORBIT``. A new arm clears the counters,
so read them first if you need them.

Minimum lengths
---------------

.. table:: Reset lengths

   ======================  ===========================  =====================================================
   Reset                   Minimum                      Condition
   ======================  ===========================  =====================================================
   ``rst_n`` low           400 ns                       Every clock running, so that each domain sees at
                                                        least three edges in reset
   ``link_enable[k]`` 0    100 ns (10 ``clk`` cycles)   ``clk`` running. Link k's clock running too, or the
                                                        link domain leaves reset only once its clock returns
   ======================  ===========================  =====================================================

The core clock must run whenever a reset is asserted or released. The ring
accepts its first shift on the third or fourth rising edge of ``ring_clk``
after ``rst_n`` rises, so the fourth edge is safe in every case. While a
domain is in reset its ports accept nothing: the lanes are ignored,
``ring_out`` is 0, the output port idles and ``busy`` is high.

Disabling and enabling a link
-----------------------------

A link is enabled and disabled through its bit of ``link_enable`` in
``CONTROL``, which is the reset of that link alone.

#. To take link k out, write ``CONTROL`` with bit k clear and the other
   bits unchanged. Link k's receiver, FIFO, buffer and head FIFO are cleared
   and their records are discarded. Records that the tree has already taken
   from it go on. Its counters are kept. The rest of the chip goes on without
   it.
#. Leave the bit clear for at least 100 ns. Two ring writes are always
   further apart than that, so the next write can enable it again.
#. To bring link k back, write ``CONTROL`` with bit k set. The link domain
   accepts lanes from the third or fourth rising edge of ``linkK_clk``
   after the write executes, hunts for the frame boundary and locks. It
   joins with its first hit or marker after the high mark, or with its first
   hit whatever its time. A link whose front-end trails the others joins with
   its first hit: the tree then waits until the link's times reach the high
   mark, and the link's items before it are dropped and counted as late
   (Bivalve-ROC specification, section Link buffer).
#. Read ``STATUS`` until link k shows locked and present. A link that sends
   only markers behind the other links stays absent until its first hit.

A link may be disabled while its clock is stopped. It is then absent and its
buffer is empty after 10 core cycles, and its domain leaves reset two edges
after its clock runs again with the enable set.

Configuration ring
==================

The ring is a 44-bit shift register per chip, clocked by ``ring_clk``. A
frame is ``{write, address[10:0], data[31:0]}``, and you shift it in most
significant bit first on ``ring_in`` with ``ring_load`` low. One cycle with
``ring_load`` high then makes the chip execute the frame. In a chain of
chips the frame for the chip farthest from your output goes first, and every
load must follow exactly 44 shift cycles per chip.

To write a register, shift in ``{1, address, data}`` and load. The new value
is used from the core cycle after the write executes.

A read returns two transactions later. At each load the chip puts
``{0, address, data}`` of the most recent read it executed into the shift
register, and you see it on ``ring_out``, bit 43 first, while you shift in
the next frame. Follow the last read with a frame that changes nothing, such
as a write to an unmapped address, which is ignored.

.. table:: Reading ``STATUS`` (0x408)

   ===========  ===============================  ================================================
   Transaction  You shift in, then load          ``ring_out`` while you shift
   ===========  ===============================  ================================================
   n            ``{0, 0x408, 0}`` (read)         result of an earlier read
   n+1          any frame                        result of the read before transaction n
   n+2          any frame                        ``{0, 0x408, STATUS}``
   ===========  ===============================  ================================================

Reads can be sent back to back, so the result of each read appears while the
frame two places later is shifted in. A ring write to the table and a hit's
table read may meet in one cycle, and the interface gives the outcome
(section Access conflicts).

Scan
====

Scan uses the functional pads. Set ``test_mode`` high, which makes ``clk``
clock every domain and lets ``rst_n`` reset every domain directly, so keep
``rst_n`` high while you shift and capture. Set ``scan_en`` high to shift.
Shift on ``clk`` at 20 MHz (50 ns) or slower. Chain k (k = 0 to 5) enters on
``linkK_data[0]`` and leaves on ``out_data[k]``, and the link and ring clock
pins are unused. Drive each scan input at most 10 ns after the rising edge of
``clk`` and sample each scan output at the next rising edge, because the
shift constraints give the board 10 ns of external delay on each side. For a
capture, clear ``scan_en`` with ``clk`` stopped, pulse ``clk``, and set
``scan_en`` again with ``clk`` stopped, because capture cycles and changes
of ``scan_en`` are not timed.

The first flop of every chain is lane 0's capture flop of the chain's link.
The net of the ``linkK_data[0]`` pad splits into two buffers, one to the
flop's data input for the lane and one, the scan-in buffer, to its scan
input, so each branch can take its own hold delay. In shift the lane capture
flops are clocked by ``clk`` through their link's clock mux, like the rest of
the link domain.

.. list-table:: Scan chains of release 2.0, as of release 1.1 (release_2_0 layout)
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Domains in shift order
   * - 0
     - ``link0_data[0]``
     - ``out_data[0]``
     - 1743 (1741 in release 1.0)
     - link 0, core
   * - 1
     - ``link1_data[0]``
     - ``out_data[1]``
     - 1742 (1741)
     - link 1, core
   * - 2
     - ``link2_data[0]``
     - ``out_data[2]``
     - 1742 (1740)
     - link 2, ring, core
   * - 3 to 5
     - ``linkK_data[0]``
     - ``out_data[K]``
     - 1742 each (1740)
     - link K, core

The six chains hold all 10,453 functional flops of release 2.0, as of
release 1.1 (10,442 in release 1.0). The 35 spare flops are on no chain:
their clock, scan enable and data are tied low (section Release 2.0). In
release 2.1 six of them are the ``busy_seen`` flops, clocked and reset with
the core but with scan enable and scan input still tied low, so they hold
their state while you shift and neither load nor show a pattern. Their
faults and those of the twelve NAND2 gates and four buffers that serve them
(22 cells) are covered only by the functional test of ``STATUS``. After a
capture pulse they hold whatever their functional inputs gave, so mask their
effect on ``result[29:24]`` in a pattern that captures a ``STATUS`` read. A
lockup latch (``scan_lockup_K_N``, transparent while its clock is low)
stands at each of the seven places where a chain passes from one domain's
clock tree to another: one in each chain after the link domain, and a second
in chain 2 after the ring domain. A latch adds no shift cycle. A load of all
six chains therefore takes 1743 shift cycles, 87.15 us at 20 MHz. The
chains are stitched by location, so their order follows the placement and
changed with release 2.0's. The order of every chain is in the
scan-inserted netlist and in the chain table that the scan check writes
(``build/checks/scan/chains.csv``). ``make check-scan-shift`` traces the
chains in the routed netlist and shifts a pattern through each of them in
simulation, and it passed in run release_2_0. In mode ``shift`` the
sign-off found 4.532 ns of setup slack at the slow corner and
0.118 ns of hold slack at the fast corner (run release_2_0).

Power, IR drop and current density
==================================

The sign-off computed power at the typical corner (1.2 V, 25 C) in mode
``func`` from the activity of the testbench's sustained workload
(``test=workload``, every pin annotated), the run that measures the output
rate of 50 M frames per second (run release_2_0).

.. table:: Power on the workload (release_2_0)

   ===================  ==========  =============
   Group                Power (mW)  Supply
   ===================  ==========  =============
   Clock tree           15.00       VDD
   Registers            16.45       VDD
   Combinational logic  1.17        VDD
   SRAMs                4.23        VDD
   Pads                 29.17       VDD and IOVDD
   Total                66.02
   ===================  ==========  =============

Of the total, 39.68 mW is internal, 26.32 mW switching and 0.02 mW leakage.
The core supply VDD carries 36.85 mW without the pads, about 31 mA at
1.2 V. Release 1.1 drew 80.89 mW, 51.72 mW of it without the pads, and the
power record (``runs/power_recovery.rst``) splits both by unit. The analysis
does not split the pads' 29.17 mW between VDD and IOVDD, so no figure
exists for IOVDD alone. Glitch power is left out, because the activity
comes from a simulation without cell delays.

.. table:: Static IR drop (release_2_0, limit 3% per rail)

   ======  ========  ========
   Rail    Drop      Share
   ======  ========  ========
   VDD     3.96 mV   0.330%
   VSS     3.28 mV   0.274%
   IOVDD   not run
   IOVSS   not run
   ======  ========  ========

The drop was computed with ideal supplies at the eight bond pads of each
rail, from the workload's currents without the pads' own current. IOVDD and
IOVSS feed no logic cell or macro, so the analysis left them out.

The worst current density on the grid is 0.249 of the technology's DC limit
of 1 mA/um, on Metal1, and every other layer and via stays well below its
limit (``make check-current-density`` on the sign-off's VDD and VSS
currents, run release_2_0).

Clock report
============

The core clock enters at the ``clk`` pad in the south-west corner and reaches
every core flop and SRAM clock pin through one tree, through 1,862 clock
gates where a register group is gated. Its insertion must stay within 3.5 ns
of the pad and its skew within 0.6 ns. The figures below come from
``flow/clock_report.tcl`` on the final database of release 2.1, the ECO
layout (``make eco2-stage-reports``, run release_2_1), with the flow's
extraction at the sign-off's capacitance factors, one corner a session.
Release 2.1 adds the six ``busy_seen`` flops as sinks on existing leaves,
which arrive at 3.615 to 3.678 ns at slow. Every other figure of the
tables below is release 2.0's, but for the skew with OCV at slow, 0.561 ns
against 0.562 ns, and the typical insertion, 2.131 ns against 2.130 ns. Insertion counts from the ``clk`` pad's input;
the column "From the port" counts from the clock's edge at the port, through
the constraints' model of the board's driver, and so do the group arrivals.
The skew with OCV takes the 5% late derate on one sink and the early derate
on the other, and credits each pair with the pessimism of the tree path that
both share.

.. table:: Core clock over every core flop and SRAM clock pin, in ns (release_2_1 layout)

   ======  =========  ==================  =============  =====  =============
   Corner  Insertion  Insertion, late 5%  From the port  Skew   Skew with OCV
   ======  =========  ==================  =============  =====  =============
   slow    3.291      3.456               3.747          0.380  0.561
   typ     2.131      2.237               2.404          0.263  0.385
   fast    1.486      1.561               1.664          0.197  0.281
   ======  =========  ==================  =============  =====  =============

Insertion is counted from the ``clk`` pad's input since release 2.0, and
from the clock's edge at the port before. The next table gives both counts
for each release, from its own layout with today's report. Release 1.1's
figures come from a rebuild of commit 2dd6a05, whose ECO layout's DEF
equals run release_1_1's (sha256 e79af174932704c0...), read with release
1.1's constraints; run release_1_1 itself had reported 3.140 ns at slow,
from the port at the nominal capacitance.

.. table:: Insertion of ``clk`` from the pad's input / from the port, in ns

   ======  =============  =============  =============
   Corner  Release 1.1    Release 2.0    Release 2.1
   ======  =============  =============  =============
   slow    2.903 / 3.359  3.291 / 3.747  3.291 / 3.747
   typ     1.868 / 2.141  2.130 / 2.404  2.131 / 2.404
   fast    1.291 / 1.469  1.486 / 1.664  1.486 / 1.664
   ======  =============  =============  =============

.. table:: Clock groups of ``clk``: latest arrival, spread without derates / skew with OCV, in ns (release_2_0 layout)

   ==============================================  ====  ====================  ====================  ====================
   Group                                           Pins  Slow                  Typ                   Fast
   ==============================================  ====  ====================  ====================  ====================
   SRAM ``u_core.g_link[0].u_link_buffer.u_sram``  1     3.510                 2.246                 1.539
   SRAM ``u_core.g_link[1].u_link_buffer.u_sram``  1     3.534                 2.272                 1.571
   SRAM ``u_core.g_link[2].u_link_buffer.u_sram``  1     3.517                 2.261                 1.563
   SRAM ``u_core.g_link[3].u_link_buffer.u_sram``  1     3.510                 2.246                 1.539
   SRAM ``u_core.g_link[4].u_link_buffer.u_sram``  1     3.412                 2.183                 1.507
   SRAM ``u_core.g_link[5].u_link_buffer.u_sram``  1     3.467                 2.219                 1.529
   SRAM ``u_core.u_bunch_window.u_bunch_table``    1     3.367                 2.141                 1.467
   SRAM ``u_core.u_out_fifo.u_out_fifo``           1     3.412                 2.164                 1.473
   output flops                                    25    3.658, 0.083 / 0.252  2.323, 0.068 / 0.175  1.584, 0.050 / 0.121
   ``u_core.g_link[0]``                            581   3.739, 0.315 / 0.481  2.392, 0.202 / 0.308  1.646, 0.133 / 0.192
   ``u_core.g_link[1]``                            581   3.734, 0.303 / 0.495  2.404, 0.220 / 0.344  1.664, 0.168 / 0.254
   ``u_core.g_link[2]``                            581   3.689, 0.247 / 0.421  2.360, 0.175 / 0.287  1.625, 0.134 / 0.210
   ``u_core.g_link[3]``                            581   3.725, 0.287 / 0.479  2.385, 0.181 / 0.305  1.633, 0.106 / 0.192
   ``u_core.g_link[4]``                            581   3.681, 0.243 / 0.345  2.356, 0.151 / 0.220  1.623, 0.095 / 0.149
   ``u_core.g_link[5]``                            581   3.690, 0.170 / 0.322  2.364, 0.099 / 0.215  1.626, 0.073 / 0.152
   ``u_core.u_bunch_window``                       523   3.710, 0.282 / 0.456  2.372, 0.170 / 0.279  1.626, 0.129 / 0.200
   ``u_core.u_coinc_window``                       1637  3.747, 0.338 / 0.446  2.388, 0.220 / 0.282  1.626, 0.145 / 0.189
   ``u_core.u_config_regs``                        1239  3.713, 0.301 / 0.465  2.347, 0.179 / 0.287  1.615, 0.135 / 0.210
   ``u_core.u_core_reset``                         2     3.608, 0.002 / 0.002  2.310, 0.002 / 0.002  1.596, 0.002 / 0.002
   ``u_core.u_merge_tree``                         676   3.691, 0.251 / 0.387  2.362, 0.155 / 0.243  1.628, 0.099 / 0.160
   ``u_core.u_out_fifo``                           322   3.661, 0.279 / 0.367  2.331, 0.181 / 0.239  1.595, 0.125 / 0.164
   ``u_core.u_out_port``                           35    3.577, 0.069 / 0.118  2.275, 0.046 / 0.077  1.549, 0.028 / 0.049
   ==============================================  ====  ====================  ====================  ====================

.. table:: Gated and free sinks of ``clk`` by unit at slow, in ns (release_2_0 layout)

   ========================================  =====  ====  ======  ======  =============
   Unit and sinks                            Gates  Pins  Latest  Spread  Skew with OCV
   ========================================  =====  ====  ======  ======  =============
   ``u_core.g_link[*].u_link_buffer`` free   0      732   3.739   0.327   0.519
   ``u_core.g_link[*].u_link_buffer`` gated  540    2118  3.734   0.311   0.495
   ``u_core.g_link[*].u_link_rx`` free       0      498   3.724   0.195   0.392
   ``u_core.g_link[*].u_link_rx`` gated      36     144   3.633   0.192   0.363
   ``u_core.u_bunch_window`` free            0      165   3.663   0.296   0.455
   ``u_core.u_bunch_window`` gated           91     359   3.710   0.282   0.456
   ``u_core.u_coinc_window`` free            0      75    3.644   0.062   0.234
   ``u_core.u_coinc_window`` gated           404    1562  3.747   0.338   0.446
   ``u_core.u_config_regs`` free             0      10    3.658   0.076   0.256
   ``u_core.u_config_regs`` gated            309    1229  3.713   0.301   0.465
   ``u_core.u_core_reset`` free              0      2     3.608   0.002   0.002
   ``u_core.u_merge_tree`` free              0      308   3.691   0.162   0.306
   ``u_core.u_merge_tree`` gated             93     368   3.678   0.238   0.374
   ``u_core.u_out_fifo`` free                0      95    3.661   0.249   0.291
   ``u_core.u_out_fifo`` gated               60     228   3.661   0.279   0.367
   ``u_core.u_out_port`` free                0      36    3.658   0.129   0.262
   ``u_core.u_out_port`` gated               6      24    3.577   0.069   0.118
   ========================================  =====  ====  ======  ======  =============

The two tables above come from release 2.0's layout. On release 2.1's, no
group's latest arrival or spread moves by more than 2 ps, but for the free
flops of ``u_core.u_coinc_window``, whose latest arrival at slow moves from
3.644 to 3.672 ns and spread from 0.062 to 0.090 ns, because their leaf took
a new sink. Release 2.1 adds the
group of the six spare flops in use (``busy_seen``), with 6 pins arriving
at 3.615 to 3.678 ns at slow (skew with OCV 0.245 ns), 2.288 to 2.357 ns at
typical and 1.555 to 1.621 ns at fast.

Each SRAM is a single clock pin, so only its arrival is given. The forwarded
clock's chain takes its input at the output flops' leaf, 0.052 ns (slow),
0.048 ns (typical) and 0.036 ns (fast) before the latest output flop, so
``out_clk`` and the port data leave the tree together.

The link and ring trees are local to their pads. Each link's four lane
capture flops take their clock from the link's clock mux through a branch of
their own, timed to arrive within 0.3 ns of the mean of the link's registers
(Bivalve-ROC specification, section Link inputs). In the flow's tree stage
at slow the lanes' clock arrived 1.22 to 1.42 ns after the link's clock edge,
against a mean of 1.45 to 1.68 ns for the link's registers (run
release_2_0).

The sign-off command gives figures of its own. Its ``clock_skew_ns`` is the
spread of all sink arrivals of one clock in any mode. In run s4_signoff it
read 0.936 ns, in mode ``shift`` at slow, where the clock muxes put every link
and the ring on ``clk``. Its ends were a scan lockup latch and a link FIFO
flop (run record c3_closure). It is not the core skew of operation.

Hand-off views
==============

``make handoff`` writes every view of the routed layout into
``build/handoff`` and then runs ``make check-handoff``. In run release_2_0,
``make signoff`` wrote the views of the release 2.0 layout that way, and the
check passed. From a clean checkout
it first builds the layout. To write the views of a layout built in another
folder, pass ``FINAL_ODB``, ``FINAL_DEF`` and ``HANDOFF_GDS`` to make, and
never ``FINAL_GDS``, which would make the GDS rule rebuild that file. In
run release_1_0 ``make handoff`` took 23 s with 10 threads, the check 5 s of
it, and the check passed. ``make handoff-cases`` then took 24 s on the
release views, and the check rejected all fifteen bad copies.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - Full chip with pad ring, seal ring and fill on every layer
       (``bivalve_roc.gds``), a copy of the GDS that the sign-off judged
   * - LEF
     - Abstract of the die with its bond pads as pins on TopMetal2
       (``bivalve_roc.lef``). Every layer is obstructed over the die, and the
       TopMetal2 obstruction covers the bond pads as well, so a tool that
       must reach the pins has to be told to ignore it.
   * - Liberty
     - Timing model of the chip in mode ``func`` at the slow, typical and
       fast corners (``bivalve_roc_slow.lib`` and so on), each written in a
       session that loaded only its own corner's libraries and SPEF. The model leaves
       out the path exceptions that name ``-through`` or ``-to`` points, so
       it can be tighter than the chip's constraints. There is no model of
       mode ``shift``. The board driver that the constraints set on the
       inputs (``set_driving_cell``) does not enter the model: written again
       from a copy of ``constraints/func.sdc`` without that line, the three
       models of the s6_signoff layout came out byte-identical to those
       written with it. Each session reads its own corner's SPEF, below, so
       the slow and fast models carry the sign-off's capacitance factors.
   * - Netlist
     - Scan-inserted gate-level Verilog of ``bivalve_roc``, without and with
       supply connections (``bivalve_roc.v``, ``bivalve_roc_power.v``)
   * - SPEF
     - Parasitics of the routed layout per corner
       (``bivalve_roc_slow.spef``, ``bivalve_roc_typ.spef``,
       ``bivalve_roc_fast.spef``). The kit's extraction rules are nominal
       only, and the typical SPEF is that extraction. The sign-off times the
       slow corner at 1.12 times its capacitance and the fast corner at 0.88
       times, with the resistance unchanged. ``flow/spef_scale.py`` writes the
       slow and fast SPEF the same way, from the typical one. Before the
       extraction, each cut layer takes its resistance from the technology
       LEF, since the layout database carries the flow's wire-estimate
       values, a tenth of those. The extraction runs on the router's earlier
       engine (see below).
   * - SDC
     - Constraints of modes ``func`` and ``shift`` as the sign-off timed
       them behind the clock tree (``bivalve_roc_func.sdc``,
       ``bivalve_roc_shift.sdc``). Read them as they are, with no Tcl
       variable set. Every clock is propagated, and ``out_clk`` is
       generated from ``clk`` at the forwarding chain's input, so its
       latency holds the tree from the ``clk`` pad and the pad's duty-cycle
       distortion. The project's own files in ``constraints/`` also hold an
       ideal-clock form for placement, which branches on the variable
       ``clock_tree_built``. ``flow/handoff_sdc.tcl`` writes each hand-off
       copy with those branches resolved as they are behind the tree, and
       says so in its first lines. The hand-off SDC of releases up to 2.1
       are plain copies of ``constraints/``, which time the chip as the
       sign-off did only after ``set clock_tree_built 1``.
   * - Pad list and bonding diagram
     - ``doc/pads.rst`` and ``doc/bonding.svg``
   * - Checksums
     - ``SHA256SUMS`` of every view

The SPEF's capacitance was traced against the sign-off's own extraction of
the release layout, over its 58,741 wired nets, in a scratch comparison that
is not a committed check. The two extractors read the same rules file, and
neither counts pin capacitance or metal fill. With the router's current
engine the hand-off SPEF read a median 8.7% more capacitance (0.94 to 2.38
times the sign-off's), for two reasons. That engine couples wires two and
three tracks apart, which the kit's rules give no coupling and the sign-off
counts as ground capacitance: in a sample of 3,000 nets it found 3,306 fF of
such coupling against the sign-off's 10 fF. It also counts the metal of via
stacks and pin-access patches on short nets, about 0.26 fF on a two-pin stack,
where the sign-off counts almost none, and all of the nets at twice the
sign-off's capacitance or more are such stacks. The hand-off now extracts with
the router's earlier engine, whose coupling matches the sign-off's. Its
typical SPEF against the sign-off's extraction, on the layout of release 1.0:

.. table:: Hand-off SPEF against the sign-off's extraction, per net (release 1.0 layout)

   ===========  ======  =====  =====  =====  =====
   Figure       Median  5%     95%    Least  Most
   ===========  ======  =====  =====  =====  =====
   Capacitance  1.041   0.991  1.255  0.893  2.284
   Ground       1.060   0.988  1.415  0.885  2.832
   Coupling     1.004   0.738  1.115  0.242  14.9
   Resistance   0.997   0.991  1.005  0.827  1.663
   ===========  ======  =====  =====  =====  =====

The remaining 4% is the via and patch metal, which no option of the router's
extractor leaves out, so the SPEF reads slightly more capacitance than the
sign-off on short nets and delays in the models err on the slow side. The 66
nets from pads to bond pads carry 1.62 pF each in the SPEF and are special
nets, which the sign-off's extraction leaves out. The stage reports and the
flow's repair keep the current engine.

``make check-handoff`` (``checks/handoff_views.py``) holds each view to the
layout it came from, and fails on the first kind of mismatch it finds.

.. table:: What the hand-off check compares

   ============  ===================================================================
   View          Compared with
   ============  ===================================================================
   Netlist       Its ports against the routed layout's signal pins
   LEF           Macro size against the die, pins and directions against the
                 netlist's ports, each bond pad of the layout as a TopMetal2 shape
                 of its pin, and each pin's side against the pad list
   Liberty       Pins and directions against the netlist's ports, the four supply
                 pins, the eight clock pins marked as clocks, each corner's
                 operating point, the libraries and the SPEF that each corner's
                 session read, the extraction engine and cut resistances of the
                 slow session, and every delay table ordered slow > typical > fast
   SPEF          Every net of the typical SPEF against the netlist, every net
                 with wires in the layout present with a capacitance, and each
                 net of the slow and fast SPEF at 1.12 and 0.88 times its
                 typical capacitance
   GDS           Its SHA-256 against the final GDS and against ``SHA256SUMS``
   SDC           Byte for byte against the copy that ``flow/handoff_sdc.tcl``
                 makes of ``constraints/``. Each mode's copy is then read on its
                 own, with the netlist, the kit's slow Liberty and the slow SPEF,
                 and every clock must be propagated, ``out_clk`` must be
                 generated from ``clk``, and no clock ``clk_leaf`` may exist.
   ============  ===================================================================

``make handoff-cases`` edits a copy of one view at a time with the scripts
``tests/cases/handoff_*.sed`` (a swapped pin side, a smaller macro, a pin on
the wrong layer, a missing port, a pin not marked as a clock, the slow model
labelled as fast, a session that read another corner's library, a session
that read another corner's SPEF, an extraction without the cut resistances,
an extraction on the router's current engine,
an unknown net, a missing net, the typical SPEF handed over as the slow one,
a renamed port, a changed constraint, the func and the shift constraints
handed off unchanged from ``constraints/``, and a func copy with ideal
clocks) and cuts a copy of the GDS. It passes only when the check fails on
every one of the nineteen.
Both targets need the views in ``build/handoff`` and are not part of the
landing checks, which stop before routing.

Checks not run
==============

.. table:: Checks left out of the sign-off runs up to release_2_1, or limited in them

   ====================================  ==================================================================
   Check                                 Reason
   ====================================  ==================================================================
   The kit's extra DRC rules             Left out (``extra_rules = false`` in the sign-off configuration),
                                         which the sign-off allows for a design of over 10,000 cells.
   DRC and LVS inside the SRAMs, pad     Taken as black boxes from the kit. In run s6_signoff the sign-off's
   cells, bond pads and corner cells     DRC left out 1,182 markers inside them, where a bond pad meets its
                                         pad cell (rules Pad.fR_M2 to Pad.fR_TM2).
   Antenna rules on the pad inputs, in   The kit's LEF gives no gate area for the inputs of
   the router's and the sign-off's       ``bondpad_70x70``, ``sg13g2_IOPadOut30mA`` and
   antenna checks                        ``sg13g2_IOPadOut16mA``, so neither check judges those nets. In
                                         their place, ``make antenna-strict`` ran a stricter copy of the
                                         kit's KLayout antenna deck, which counts a diode only where the
                                         judged layer already reaches it, over the whole GDS with the pad
                                         cells, bond pads and SRAMs drawn in full. It ran on the GDS of
                                         run s6_signoff and twice on the layout of release 1.0, once from
                                         the first pass and once from run release_1_0, and once on the
                                         GDS of release 1.1 from a build equal to run release_1_1's, and
                                         once on the GDS of run release_2_0. Each time it found 0 markers
                                         in 31 rule categories, in 19 to 25 minutes.
   The flow's own extracted timing       Release 1.0's stage reports and timing ECO stage extract with the
                                         via resistances of the layout database, which are the flow's
                                         wire-estimate values, a tenth of the technology LEF's, on the
                                         router's current extraction engine. Their setup slack is
                                         therefore optimistic. ECO 1's stage extracts with the
                                         technology's via resistances and the engine of the hand-off, at
                                         the sign-off's capacitance factors, and read its worst setup
                                         slack 0.06 ns below the sign-off's. Only the sign-off's
                                         extraction judges the chip.
   Mutants of ECO 1's new lines in the   The sign-off draws its mutants over the whole design, so twelve
   sign-off's draw                       mutants of the new lines stand as faults in the ECO's
                                         configuration instead. One more, an equivalent one, is left out
                                         (ECO 1 plan, section Checks).
   IR drop on IOVDD and IOVSS            These rails feed no logic cell or macro. The pads' own current is
                                         left out of the VDD and VSS drop too.
   Equivalence and RTL comparison in     Compared only with ``scan_en`` and ``test_mode`` low. Mode
   test mode                             ``shift`` is covered by the scan shift simulation, and capture
                                         cycles by neither.
   Clock-domain crossings in mode        The sign-off searched mode ``func`` only, since mode ``shift``
   ``shift``                             only shifts the chains on one clock.
   Timing of capture cycles and          Not a timed mode. The scan procedure above keeps ``clk`` stopped
   ``scan_en`` changes                   while they happen.
   The equivalence checker on the        It ended without an answer on the routed netlists of release 2.0
   routed netlist of release 2.1         and 2.1 in every job tried, whose clock gates have 1,626 copies.
                                         The sign-off's equiv check proved the final netlist equal to the
                                         patched RTL's synthesized netlist, which the checker proved equal
                                         to the patched RTL (run record eco2_busy_seen).
   ATPG of release 2.1's six flops       They stay off the scan chains (section Scan). No ATPG ran on
   off the chains                        either release.
   ====================================  ==================================================================
