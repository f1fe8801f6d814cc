=============================
Bivalve-ROC integration notes
=============================

Bivalve-ROC is one square die with a full pad ring, seal ring and fill,
wire-bonded chip-on-board on the module board. One chip serves each module
and its six front-end chips. These notes cover what you need to place it on
the board, bring it up and test it. The die size, the pad ring and the
timing behind every port are derived in the Bivalve-ROC specification, and
every port's meaning and format is in the Bivalve-ROC interface.

The measured figures below come from run release_3_0, a ``make signoff``
from a clean checkout of commit be6794c that built release 3.0 to GDS, ran
the sign-off command and the project's own checks on it, and wrote its
hand-off views (record in ``runs/release_3_0.rst``), unless a table or the
text names another run. The sign-off command ended in SIGNOFF PASS with 29
checks passed (lock, frozen, rebuilt, levels and record not applicable), and
all 11 of the project's own checks passed. Run release_2_1 gave release
2.1's figures, run release_2_0 release 2.0's, run release_1_1 release 1.1's,
and runs s6_signoff and release_1_0 release 1.0's (records in ``runs/``).

Release 3.0
===========

Release 3.0 has release 2.1's function and register map on a new layout in
the same outline, with the same pads, bonding diagram and pad ring. The busy
history that ECO 2 added as a metal-only change (``STATUS`` [29:24],
``busy_seen``) is now part of the RTL and reads as it does in release 2.1
(Bivalve-ROC interface, section Busy history). The RTL also corrects four
faults, and the board's clocks get stated limits.

.. list-table:: What changes for you against release 2.1
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 3.0
   * - Returning link
     - A link whose front-end trails the others now rejoins after an unlock
       or a new enable. Its first hit stops the tree at the high mark, and
       its items before the mark are dropped and counted as late (section
       Disabling and enabling a link). In release 2.1 such a link stayed
       absent, and its items were dropped as late.
   * - Joins after links leave
     - A level-1 node whose links have left no longer keeps its last key in
       the tree's high mark. In release 2.1 that key could age past half the
       time range and then refuse every join. The root's last marker no
       longer ages in the same way, which could stop the root's markers while
       records alone left it (Bivalve-ROC specification, section Merge
       tree).
   * - ``ORBIT_COUNT`` at reset
     - An ``orbit`` level that is high when the reset ends is not counted.
       An edge in the last two core cycles of the reset may count, and every
       edge after it counts (Bivalve-ROC specification, section
       Configuration ring and registers).
   * - Table write at reset
     - A table write that has executed when ``rst_n`` falls reaches the SRAM
       whole, and one that has not executed is lost (Bivalve-ROC
       specification, section Bunch window). In release 2.1 the reset could
       change the SRAM's controls within its setup and hold window. Reset
       still does not clear the table.
   * - Settings
     - ``COINC_TIME`` must not exceed 32 x ``HARMONIC``, and ``merge_hold``
       must be cleared within 256 orbits of being set (Bivalve-ROC
       interface, sections Register map and Access conflicts). Both limits
       are now stated.
   * - ``clk``
     - The high time at the pad must lie between 4.80 and 5.65 ns, a window
       derived from this layout's output port (section Clocks). Check the
       board's clock against it.
   * - Link clocks
     - 100 MHz ± 1%, now stated and covered by the timing (section Clocks).
   * - Hand-off SDC
     - Each mode's SDC times the chip on its own, read with no Tcl variable
       set (section Hand-off views). Those of release 2.1 were copies of
       ``constraints/`` and needed ``set clock_tree_built 1``.
   * - Masks
     - Every mask differs from release 2.1's, because the core was placed
       and routed anew.
   * - Spare cells
     - The same 490 spare cells in 35 groups (section Release 2.0), none of
       them in use. Release 2.1 used 30.
   * - Scan
     - All 10,484 flops are on the six chains, the ``busy_seen`` flops
       included. A load takes 1748 shift cycles (section Scan).
   * - Clock tree
     - Built of x4 to x16 buffers and inverters, balanced for skew alone,
       through 1,868 clock gates. At slow it has 3.405 ns of insertion and
       0.523 ns of skew with OCV, against 3.291 and 0.561 ns in release 2.1
       (section Clock report).
   * - Power
     - 66.64 mW on the workload, against 65.50 mW in release 2.1 (section
       Power, IR drop and current density).
   * - Hand-off views
     - The views, the pad list, the clock report and the layout picture
       come from the release 3.0 layout.

Release 3.0 is built by ``make`` from the main line (``make gds``), and
``make signoff`` builds and signs off that one layout. ECO 2 is no longer
built there. Its scripts, patches and sign-off configuration stay in
``eco/`` and ``signoff/`` as the record of release 2.1 and run at commit
323dc5b (section Release 2.0).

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

Release 2.1 is release 2.0 with ECO 2, a metal-only change on release
2.0's routed layout that used 30 of the spare cells for the busy history.
Both are built from commit 323dc5b, where ``make gds`` builds release 2.0,
``make eco2`` builds release 2.1 on top of it in ``build/eco2``, and
``make signoff`` builds and signs off both. Release 1.1 is built
from commit 2dd6a05 (``make eco1`` there builds it on top of release 1.0 in
``build/eco1``) and release 1.0 from commit faec5d0. The run records
release_2_0 and power_recovery give release 2.0's figures and how they
compare with release 1.1's, and eco2_busy_seen and release_2_1 give
release 2.1's.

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
Release 2.0 holds ECO 1 in its RTL, on a new layout. The run records
release_1_1 and eco1_busy_hysteresis give the figures of the ECO layout and
how they compare with release 1.0's.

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
generated by ``checks/pads.py`` from the routed layout and the flow's pad
list (``flow/pads.csv``), and the committed copies come from the layout of
run release_3_0. Their pads and bond pads are the same on every layout since
s4_signoff, because the pad ring did not change. ``make check-pads``
regenerates them and fails when a pad is missing, on the wrong side, out of
order or off its bond pad. The core clock pad stays at the south-west
corner, where the previous module board expects it.

Bonding
=======

Every pad gets one bond wire, the supply pads included. The IR-drop figures
below assume that every supply pad is bonded, so none may be left open.

Each bond pad is a 70 um square on TopMetal2 at the outer edge of its pad
cell. The bond pad pitch differs by side, so check the wire angles on the
east side first.

.. table:: Bond pad pitch (run release_3_0)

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
       must lie between 4.80 and 5.65 ns and its fall time at the pad must
       stay below 1.9 ns. The window's ends come from the output port's
       slack in run release_3_0 (Bivalve-ROC specification, section Output
       window).
   * - ``link0_clk`` to ``link5_clk``
     - Each front-end, 100 MHz ± 1%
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

.. table:: Worst slack per interface in ns (mode func, release_3_0)

   ==============================  ==========  ======  ======  ======
   Interface                       Check       Slow    Typ     Fast
   ==============================  ==========  ======  ======  ======
   Link lanes                      setup       4.063   4.430   4.688
   Link lanes                      hold        0.706   0.802   0.859
   Output port                     setup       0.878   0.519   0.246
   Output port                     hold        0.959   1.812   2.358
   ``ring_in``, ``ring_load``      setup       49.228  53.152  55.315
   ``ring_in``, ``ring_load``      hold        4.293   2.572   1.628
   ``ring_out``                    setup       51.661  54.827  56.436
   ``ring_out``                    hold        6.817   3.924   2.530
   ``busy``                        max delay   4.678   6.778   7.800
   ==============================  ==========  ======  ======  ======

The figures come from the sign-off command's path tables of run
release_3_0, with its extraction, worst over every port of the interface.

Each link's lane capture flops stand next to their pads and take their
clock from the link's clock mux through a buffer branch of their own, which
the flow delays until it arrives near the mean of the link's registers. The
lanes keep about 4.1 ns of setup margin at slow. The output port is tightest
in setup at the fast corner and in hold at the slow corner, as the
specification's window budget predicts. Its 0.246 ns at fast is the smallest
setup slack of the chip in mode ``func``, and it sets the low end of the
``clk`` high-time window (section Clocks).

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

.. list-table:: Scan chains of release 3.0 (run release_3_0)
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
     - 1748 (1743 in release 2.0)
     - link 0, core
   * - 1
     - ``link1_data[0]``
     - ``out_data[1]``
     - 1747 (1742)
     - link 1, ring, core
   * - 2
     - ``link2_data[0]``
     - ``out_data[2]``
     - 1747 (1742)
     - link 2, core
   * - 3
     - ``link3_data[0]``
     - ``out_data[3]``
     - 1748 (1742)
     - link 3, core
   * - 4 and 5
     - ``linkK_data[0]``
     - ``out_data[K]``
     - 1747 each (1742)
     - link K, core

The six chains hold all 10,484 flops of release 3.0, the six ``busy_seen``
flops included (10,453 in release 2.0, whose chains release 2.1 kept
unchanged). The 35 spare flops are on no chain, and none of them is in use:
their clock, scan enable and data are tied low (section Release 2.0). A
lockup latch (``scan_lockup_K_N``, transparent while its clock is low)
stands at each of the seven places where a chain passes from one domain's
clock tree to another: one in each chain after the link domain, and a second
in chain 1 after the ring domain, which was on chain 2 in release 2.0. A
latch adds no shift cycle. A load of all six chains therefore takes 1748
shift cycles, 87.4 us at 20 MHz. The chains are stitched by location, so
their order follows the placement and changed with release 3.0's. The order
of every chain is in the scan-inserted netlist and in the chain table that
the scan check writes (``build/checks/scan/chains.csv``).
``make check-scan-shift`` traces the chains in the routed netlist and
shifts a pattern through each of them in simulation, and it passed in run
release_3_0. In mode ``shift`` the sign-off found 4.376 ns of setup slack at
the slow corner and 0.111 ns of hold slack at the fast corner (run
release_3_0).

Power, IR drop and current density
==================================

The sign-off computed power at the typical corner (1.2 V, 25 C) in mode
``func`` from the activity of the testbench's sustained workload
(``test=workload``, every pin annotated), the run that measures the output
rate of 50 M frames per second.

.. table:: Power on the workload in mW (runs release_3_0 and release_2_0)

   ===================  ===========  ===========  =============
   Group                Release 3.0  Release 2.0  Supply
   ===================  ===========  ===========  =============
   Clock tree           15.47        15.00        VDD
   Registers            16.52        16.45        VDD
   Combinational logic  1.25         1.17         VDD
   SRAMs                4.23         4.23         VDD
   Pads                 29.19        29.17        VDD and IOVDD
   Total                66.64        66.02
   ===================  ===========  ===========  =============

Of release 3.0's total, 40.16 mW is internal, 26.46 mW switching and 0.02 mW
leakage. The core supply VDD carries 37.46 mW without the pads, about 31 mA
at 1.2 V. Release 2.1 drew 65.50 mW (run release_2_1), and release 1.1
80.89 mW, 51.72 mW of it without the pads. The power record
(``runs/power_recovery.rst``) splits releases 1.1 and 2.0 by unit. The
analysis does not split the pads' power between VDD and IOVDD, so no figure
exists for IOVDD alone. Glitch power is left out, because the activity comes
from a simulation without cell delays.

.. table:: Static IR drop (release_3_0, limit 3% per rail)

   ======  ========  ========
   Rail    Drop      Share
   ======  ========  ========
   VDD     4.13 mV   0.344%
   VSS     3.46 mV   0.289%
   IOVDD   not run
   IOVSS   not run
   ======  ========  ========

The drop was computed with ideal supplies at the eight bond pads of each
rail, from the workload's currents without the pads' own current. IOVDD and
IOVSS feed no logic cell or macro, so the analysis left them out.

The worst current density on the grid is 0.281 of the technology's DC limit
of 1 mA/um, on Metal1, and every other layer and via stays well below its
limit (``make check-current-density`` on the sign-off's VDD and VSS
currents, run release_3_0).

Clock report
============

The core clock enters at the ``clk`` pad in the south-west corner and
reaches every core flop and SRAM clock pin through one tree, through 1,868
clock gates where a register group is gated. The tree is built of x4 to x16
buffers and inverters and balanced for skew alone (run record release_3_0,
section Clock tree). Its insertion must stay within 3.5 ns of the pad and
its skew within 0.6 ns. The figures below come from
``flow/clock_report.tcl`` on the final database of release 3.0 (the stage
reports of ``make signoff``), with the flow's extraction at the sign-off's
capacitance factors, one corner a session (run release_3_0). Insertion
counts from the ``clk`` pad's input. The column "From the port" counts from
the clock's edge at the port, through the constraints' model of the board's
driver, and so do the group arrivals. The skew with OCV takes the 5% late
derate on one sink and the early derate on the other, and credits each pair
with the pessimism of the tree path that both share. The report holds the
insertion without derates to the 3.5 ns limit. With the late derate it reads
3.575 ns at slow.

.. table:: Core clock over every core flop and SRAM clock pin, in ns (run release_3_0)

   ======  =========  ==================  =============  =====  =============
   Corner  Insertion  Insertion, late 5%  From the port  Skew   Skew with OCV
   ======  =========  ==================  =============  =====  =============
   slow    3.405      3.575               3.861          0.347  0.523
   typ     2.243      2.355               2.516          0.258  0.393
   fast    1.574      1.652               1.751          0.207  0.301
   ======  =========  ==================  =============  =====  =============

Insertion is counted from the ``clk`` pad's input since release 2.0, and
from the clock's edge at the port before. The next table gives both counts
for each release, from its own layout with today's report. Release 1.1's
figures come from a rebuild of commit 2dd6a05, whose ECO layout's DEF
equals run release_1_1's (sha256 e79af174932704c0...), read with release
1.1's constraints; run release_1_1 itself had reported 3.140 ns at slow,
from the port at the nominal capacitance.

.. table:: Insertion of ``clk`` from the pad's input / from the port, in ns

   ======  =============  =============  =============  =============
   Corner  Release 1.1    Release 2.0    Release 2.1    Release 3.0
   ======  =============  =============  =============  =============
   slow    2.903 / 3.359  3.291 / 3.747  3.291 / 3.747  3.405 / 3.861
   typ     1.868 / 2.141  2.130 / 2.404  2.131 / 2.404  2.243 / 2.516
   fast    1.291 / 1.469  1.486 / 1.664  1.486 / 1.664  1.574 / 1.751
   ======  =============  =============  =============  =============

.. table:: Clock groups of ``clk``: latest arrival, spread without derates / skew with OCV, in ns (run release_3_0)

   ==============================================  ====  ====================  ====================  ====================
   Group                                           Pins  Slow                  Typ                   Fast
   ==============================================  ====  ====================  ====================  ====================
   SRAM ``u_core.g_link[0].u_link_buffer.u_sram``  1     3.651                 2.394                 1.683
   SRAM ``u_core.g_link[1].u_link_buffer.u_sram``  1     3.788                 2.444                 1.693
   SRAM ``u_core.g_link[2].u_link_buffer.u_sram``  1     3.788                 2.445                 1.693
   SRAM ``u_core.g_link[3].u_link_buffer.u_sram``  1     3.772                 2.466                 1.729
   SRAM ``u_core.g_link[4].u_link_buffer.u_sram``  1     3.720                 2.397                 1.660
   SRAM ``u_core.g_link[5].u_link_buffer.u_sram``  1     3.707                 2.353                 1.606
   SRAM ``u_core.u_bunch_window.u_bunch_table``    1     3.696                 2.355                 1.612
   SRAM ``u_core.u_out_fifo.u_out_fifo``           1     3.797                 2.412                 1.642
   output flops                                    25    3.804, 0.095 / 0.230  2.418, 0.052 / 0.136  1.647, 0.038 / 0.084
   ``u_core.g_link[0]``                            585   3.861, 0.347 / 0.511  2.516, 0.226 / 0.333  1.751, 0.151 / 0.236
   ``u_core.g_link[1]``                            585   3.818, 0.270 / 0.475  2.458, 0.168 / 0.275  1.702, 0.115 / 0.208
   ``u_core.g_link[2]``                            585   3.818, 0.191 / 0.399  2.463, 0.154 / 0.289  1.705, 0.125 / 0.218
   ``u_core.g_link[3]``                            585   3.800, 0.214 / 0.414  2.484, 0.147 / 0.285  1.741, 0.133 / 0.230
   ``u_core.g_link[4]``                            585   3.800, 0.207 / 0.405  2.420, 0.096 / 0.230  1.689, 0.095 / 0.188
   ``u_core.g_link[5]``                            585   3.818, 0.225 / 0.392  2.433, 0.146 / 0.252  1.662, 0.096 / 0.168
   ``u_core.u_bunch_window``                       523   3.809, 0.265 / 0.425  2.424, 0.167 / 0.271  1.660, 0.116 / 0.187
   ``u_core.u_coinc_window``                       1637  3.822, 0.256 / 0.401  2.435, 0.159 / 0.259  1.658, 0.102 / 0.172
   ``u_core.u_config_regs``                        1245  3.818, 0.249 / 0.385  2.439, 0.152 / 0.221  1.665, 0.093 / 0.135
   ``u_core.u_core_reset``                         2     3.766, 0.000 / 0.001  2.388, 0.000 / 0.001  1.626, 0.000 / 0.001
   ``u_core.u_merge_tree``                         677   3.814, 0.198 / 0.378  2.431, 0.118 / 0.226  1.669, 0.086 / 0.162
   ``u_core.u_out_fifo``                           322   3.830, 0.239 / 0.405  2.443, 0.159 / 0.256  1.668, 0.109 / 0.170
   ``u_core.u_out_port``                           35    3.775, 0.105 / 0.212  2.408, 0.063 / 0.134  1.643, 0.042 / 0.085
   ==============================================  ====  ====================  ====================  ====================

.. table:: Gated and free sinks of ``clk`` by unit at slow, in ns (run release_3_0)

   ========================================  =====  ====  ======  ======  =============
   Unit and sinks                            Gates  Pins  Latest  Spread  Skew with OCV
   ========================================  =====  ====  ======  ======  =============
   ``u_core.g_link[*].u_link_buffer`` free   0      738   3.818   0.190   0.399
   ``u_core.g_link[*].u_link_buffer`` gated  546    2136  3.861   0.347   0.511
   ``u_core.g_link[*].u_link_rx`` free       0      498   3.822   0.236   0.439
   ``u_core.g_link[*].u_link_rx`` gated      36     144   3.767   0.225   0.427
   ``u_core.u_bunch_window`` free            0      165   3.809   0.113   0.285
   ``u_core.u_bunch_window`` gated           91     359   3.801   0.257   0.421
   ``u_core.u_coinc_window`` free            0      75    3.805   0.109   0.261
   ``u_core.u_coinc_window`` gated           404    1562  3.822   0.256   0.401
   ``u_core.u_config_regs`` free             0      16    3.798   0.075   0.239
   ``u_core.u_config_regs`` gated            309    1229  3.818   0.249   0.346
   ``u_core.u_core_reset`` free              0      2     3.766   0.000   0.001
   ``u_core.u_merge_tree`` free              0      309   3.814   0.139   0.323
   ``u_core.u_merge_tree`` gated             93     368   3.754   0.138   0.315
   ``u_core.u_out_fifo`` free                0      95    3.830   0.124   0.296
   ``u_core.u_out_fifo`` gated               60     228   3.810   0.219   0.386
   ``u_core.u_out_port`` free                0      36    3.804   0.108   0.242
   ``u_core.u_out_port`` gated               6      24    3.708   0.038   0.137
   ========================================  =====  ====  ======  ======  =============

Each SRAM is a single clock pin, so only its arrival is given. The six
``busy_seen`` flops are free sinks of ``u_core.u_config_regs``. The
forwarded clock's chain takes its input at the output flops' leaf, 0.072 ns
(slow), 0.044 ns (typical) and 0.026 ns (fast) before the latest output
flop, so ``out_clk`` and the port data leave the tree together.

The link and ring trees are local to their pads. Each link's four lane
capture flops take their clock from the link's clock mux through a branch of
their own, timed to arrive within 0.3 ns of the mean of the link's registers
(Bivalve-ROC specification, section Link inputs). In the flow's tree stage
at slow the lanes' clock arrived 1.19 to 1.69 ns after the link's clock
edge, 0.21 to 0.30 ns before the mean of the link's registers (1.45 to 1.90
ns), in run release_3_0. After routing, the sign-off measured the lanes 0.18
to 0.31 ns before the mean at slow, against its limit of 0.5 ns (run
release_3_0), so the lanes of links 0 and 1 end just beyond the 0.3 ns that
the tree stage aims at. The clock report gives each local tree's registers,
its lockup latch included, on the routed layout, counted from the clock's
edge at the port like the group arrivals:

.. table:: Local trees: latest arrival, spread without derates, in ns (run release_3_0)

   =============  ====  ============  ============  ============
   Tree           Pins  Slow          Typ           Fast
   =============  ====  ============  ============  ============
   ``link0_clk``  402   1.902, 0.418  1.175, 0.260  0.772, 0.170
   ``link1_clk``  402   2.106, 0.439  1.313, 0.284  0.870, 0.188
   ``link2_clk``  402   2.262, 0.296  1.423, 0.208  0.955, 0.146
   ``link3_clk``  402   2.128, 0.296  1.336, 0.201  0.888, 0.137
   ``link4_clk``  402   1.954, 0.367  1.215, 0.237  0.804, 0.158
   ``link5_clk``  402   1.999, 0.328  1.247, 0.215  0.824, 0.140
   ``ring_clk``   103   2.216, 0.176  1.399, 0.136  0.937, 0.105
   =============  ====  ============  ============  ============

The sign-off command gives figures of its own. Its ``clock_skew_ns`` is the
spread of all sink arrivals of one clock in any mode. In run s4_signoff it
read 0.936 ns, in mode ``shift`` at slow, where the clock muxes put every link
and the ring on ``clk``. Its ends were a scan lockup latch and a link FIFO
flop (run record c3_closure). In run release_3_0 it read 1.150 ns. It is
not the core skew of operation.

Hand-off views
==============

``make handoff`` writes every view of the routed layout into
``build/handoff`` and then runs ``make check-handoff``. In run release_3_0,
``make signoff`` wrote the views of the release 3.0 layout that way, and the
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

.. table:: Checks left out of the sign-off runs up to release_3_0, or limited in them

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
                                         once on the GDS of run release_2_0 and once on that of run
                                         release_3_0. Each time it found 0 markers in 31 rule categories,
                                         in 19 to 28 minutes.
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
   routed netlist                        and 2.1 in every job tried, whose clock gates have 1,626 copies,
                                         and ``make signoff`` does not run it on release 3.0's. In run
                                         release_3_0 the sign-off's equiv check proved the final netlist
                                         equal to the synthesized netlist at every output, register and
                                         macro input.
   ATPG                                  No ATPG ran on any release. The scan shift simulation shows that
                                         every chain shifts, not which faults a pattern set would cover.
   ====================================  ==================================================================
