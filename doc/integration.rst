=============================
Bivalve-ROC integration notes
=============================

Bivalve-ROC is one square die with a full pad ring, seal ring and fill,
wire-bonded chip-on-board on the module board. One chip serves each module
and its six front-end chips. These notes cover what you need to place it on
the board, bring it up and test it. The die size, the pad ring and the
timing behind every port are derived in the Bivalve-ROC specification, and
every port's meaning and format is in the Bivalve-ROC interface.

The measured figures below come from run s6_signoff, a ``make signoff``
from a clean checkout of commit 2c7bdf9, unless a table names another run.
That run built the layout to GDS, passed every check of the sign-off command
(SIGNOFF PASS) and every check of the project's own, and wrote the hand-off
views (record in ``runs/s6_signoff.rst``).

Run release_1_0 built release 1.0 from a clean checkout of commit f06f094,
and its ``make signoff`` ended in SIGNOFF PASS. The sign-off command's
release bars, run at 1a35cd4 on a byte-identical layout, ended in SIGNOFF
PASS too (record in ``runs/release_1_0.rst``). Its synthesized netlist and
routed DEF are byte-identical to those of s6_signoff, and every figure of
its sign-off equals that run's, so the figures below hold for release 1.0.
Its hand-off views differ from those of s6_signoff in two respects. They
have a SPEF for each corner, and each corner's Liberty is written from its
own SPEF. Their extraction also takes the via resistances from the
technology LEF.

Run release_1_1 built both releases from a clean checkout of commit be96fb7
and signed both off, release 1.1 with the release bars too (record in
``runs/release_1_1.rst``). Its release 1.0 equals run release_1_0 byte for
byte in the synthesized netlist and routed DEF and in every sign-off figure.
Tables and figures marked release_1_1 come from its release 1.1 layout.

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
   after the write executes, hunts for the frame boundary, locks and joins
   as a returning link against the high mark.
#. Read ``STATUS`` until link k shows locked and present.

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

.. list-table:: Scan chains of release 1.1 (release_1_1 layout)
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

The six chains hold all 10,453 flops of release 1.1 (10,442 in release 1.0),
which ``make eco1-scan-shift`` counted in the routed netlist of the ECO. ECO 1
put its eleven flops into the core part of the chains, before the core flop
of each chain nearest to them. A lockup latch
(``scan_lockup_K_N``, transparent while its clock is low) stands at each of
the seven places where a chain passes from one domain's clock tree to
another: one in each chain after the link domain, and a second in chain 2
after the ring domain. A latch adds no shift cycle. A load of all six chains
therefore takes 1743 shift cycles in release 1.1, 87.15 us at 20 MHz (1741
cycles in release 1.0). The order of every
chain is in the scan-inserted netlist and in the chain table that the scan
check writes (``build/eco1/checks/scan/chains.csv`` for release 1.1 and
``build/checks/scan/chains.csv`` for release 1.0). ``make
check-scan-shift`` and ``make eco1-scan-shift`` trace the chains in the
routed netlist and shift a pattern through each of them in simulation, and
both passed in run release_1_1. In mode ``shift`` the sign-off found 4.814 ns of setup slack at the
slow corner (at ``out_clk``) and 0.108 ns of hold slack at the fast corner.

Power, IR drop and current density
==================================

The sign-off computed power at the typical corner (1.2 V, 25 C) in mode
``func`` from the activity of the testbench's sustained workload
(``test=workload``, 155.4 us, every pin annotated), the run that measures
the output rate of 50 M frames per second (run s6_signoff).

.. table:: Power on the workload (s6_signoff)

   ============================  ==========  =====================================
   Group                         Power (mW)  Supply
   ============================  ==========  =====================================
   Clock tree                    14.37       VDD
   Registers                     31.76       VDD
   Combinational logic           1.34        VDD
   SRAMs                         4.23        VDD
   Pads                          29.17       VDD and IOVDD
   Total                         80.87
   ============================  ==========  =====================================

Of the total, 52.68 mW is internal, 28.17 mW switching and 0.02 mW leakage.
The core supply VDD carries 51.70 mW without the pads, about 43 mA at
1.2 V. The analysis does not split the pads' 29.17 mW between VDD and
IOVDD, so no figure exists for IOVDD alone. Glitch power is left out,
because the activity comes from a simulation without cell delays.

.. table:: Static IR drop (s6_signoff, limit 3% per rail)

   ======  ========  ========
   Rail    Drop      Share
   ======  ========  ========
   VDD     5.85 mV   0.488%
   VSS     4.75 mV   0.396%
   IOVDD   not run
   IOVSS   not run
   ======  ========  ========

The drop was computed with ideal supplies at the eight bond pads of each
rail, from the workload's currents without the pads' own current. IOVDD and
IOVSS feed no logic cell or macro, so the analysis left them out.

The worst current density on the grid is 0.315 of the technology's DC limit
of 1 mA/um, on Metal1, and every other layer and via stays well below its
limit (``make check-current-density`` on the sign-off's VDD and VSS
currents, run s6_signoff).

Clock report
============

The core clock enters at the ``clk`` pad in the south-west corner and reaches
every core flop and SRAM clock pin through one tree. Its insertion must stay
within 3.5 ns of the pad and its skew within 0.6 ns. The figures below come
from ``flow/clock_report.tcl`` on the final database of release 1.1
(``7_eco1.odb``, run release_1_1), with the flow's extraction, one corner a
session. That database carries the technology's cut resistances, which the
ECO stage sets before it judges its timing, where release 1.0's database
carries the flow's, a tenth of them. On release 1.0's database the same
report gives an insertion of 3.132 ns and a skew of 0.404 ns (0.548 ns with
OCV) at slow. The new register's eleven flops and two leaf buffers are the
only change in the tree. The skew
with OCV takes the 5% late derate on one sink and the early derate on the
other, and credits each pair with the pessimism of the tree path that both
share.

.. table:: Core clock over every core flop and SRAM clock pin, in ns (release_1_1 layout)

   ======  =========  ==================  =====  =============
   Corner  Insertion  Insertion, late 5%  Skew   Skew with OCV
   ======  =========  ==================  =====  =============
   slow    3.140      3.297               0.406  0.551
   typ     2.035      2.137               0.246  0.340
   fast    1.416      1.487               0.157  0.219
   ======  =========  ==================  =====  =============

.. table:: Clock groups of ``clk``: latest arrival, spread without derates / skew with OCV, in ns (release_1_1 layout)

   ================================================  =====  ======================  ======================  ======================
   Group                                             Pins   Slow                    Typ                     Fast
   ================================================  =====  ======================  ======================  ======================
   SRAM ``u_core.g_link[0].u_link_buffer.u_sram``    1      2.787                   1.823                   1.285
   SRAM ``u_core.g_link[1].u_link_buffer.u_sram``    1      2.857                   1.863                   1.309
   SRAM ``u_core.g_link[2].u_link_buffer.u_sram``    1      2.818                   1.839                   1.295
   SRAM ``u_core.g_link[3].u_link_buffer.u_sram``    1      2.981                   1.947                   1.363
   SRAM ``u_core.g_link[4].u_link_buffer.u_sram``    1      2.762                   1.797                   1.259
   SRAM ``u_core.g_link[5].u_link_buffer.u_sram``    1      2.814                   1.825                   1.278
   SRAM ``u_core.u_bunch_window.u_bunch_table``      1      2.734                   1.789                   1.263
   SRAM ``u_core.u_out_fifo.u_out_fifo``             1      2.796                   1.817                   1.267
   output flops                                      25     3.036, 0.085 / 0.160    1.972, 0.056 / 0.105    1.372, 0.032 / 0.071
   ``u_core.g_link[0]``                              581    3.089, 0.154 / 0.267    2.010, 0.095 / 0.182    1.408, 0.080 / 0.138
   ``u_core.g_link[1]``                              581    3.094, 0.166 / 0.318    2.014, 0.100 / 0.193    1.408, 0.062 / 0.130
   ``u_core.g_link[2]``                              581    3.091, 0.151 / 0.287    2.011, 0.089 / 0.180    1.409, 0.065 / 0.134
   ``u_core.g_link[3]``                              581    3.110, 0.142 / 0.297    2.010, 0.083 / 0.173    1.391, 0.048 / 0.106
   ``u_core.g_link[4]``                              581    3.097, 0.149 / 0.286    2.002, 0.092 / 0.179    1.384, 0.054 / 0.112
   ``u_core.g_link[5]``                              581    3.106, 0.173 / 0.302    2.013, 0.111 / 0.193    1.401, 0.077 / 0.132
   ``u_core.u_bunch_window``                         523    3.094, 0.177 / 0.329    2.007, 0.102 / 0.200    1.400, 0.063 / 0.128
   ``u_core.u_coinc_window``                         1637   3.140, 0.236 / 0.352    2.035, 0.146 / 0.225    1.416, 0.100 / 0.151
   ``u_core.u_config_regs``                          1239   3.083, 0.221 / 0.299    2.002, 0.135 / 0.185    1.391, 0.087 / 0.119
   ``u_core.u_core_reset``                           2      2.957, 0.025 / 0.062    1.919, 0.017 / 0.041    1.336, 0.011 / 0.026
   ``u_core.u_merge_tree``                           676    3.068, 0.138 / 0.289    1.996, 0.097 / 0.194    1.398, 0.075 / 0.143
   ``u_core.u_out_fifo``                             322    3.110, 0.159 / 0.269    2.015, 0.098 / 0.168    1.402, 0.063 / 0.109
   ``u_core.u_out_port``                             35     3.019, 0.063 / 0.149    1.959, 0.039 / 0.091    1.361, 0.019 / 0.055
   ================================================  =====  ======================  ======================  ======================

Each SRAM is a single clock pin, so only its arrival is given. The forwarded
clock's chain takes its input at the output flops' leaf, 0.042 ns (slow),
0.028 ns (typical) and 0.017 ns (fast) before the latest output flop, so
``out_clk`` and the port data leave the tree together.

The link and ring trees are local to their pads. Each link's four lane
capture flops take their clock from the link's clock mux through a branch of
their own, timed to arrive within 0.3 ns of the mean of the link's registers
(Bivalve-ROC specification, section Link inputs). At slow the lanes' clock
arrives 1.22 to 1.58 ns after the link's clock pin, depending on the link,
and the latest flop of each link 1.57 to 1.87 ns after it.

The sign-off command gives figures of its own. Its ``clock_skew_ns`` is the
spread of all sink arrivals of one clock in any mode. In run s4_signoff it
read 0.936 ns, in mode ``shift`` at slow, where the clock muxes put every link
and the ring on ``clk``. Its ends were a scan lockup latch and a link FIFO
flop (run record c3_closure). It is not the core skew of operation.

Hand-off views
==============

``make handoff`` writes every view of the routed layout into
``build/handoff`` and then runs ``make check-handoff``. From a clean checkout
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
     - Constraints of modes ``func`` and ``shift``, copies of
       ``constraints/func.sdc`` and ``constraints/shift.sdc``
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
   SDC           Byte for byte against ``constraints/``
   ============  ===================================================================

``make handoff-cases`` edits a copy of one view at a time with the scripts
``tests/cases/handoff_*.sed`` (a swapped pin side, a smaller macro, a pin on
the wrong layer, a missing port, a pin not marked as a clock, the slow model
labelled as fast, a session that read another corner's library, a session
that read another corner's SPEF, an extraction without the cut resistances,
an extraction on the router's current engine,
an unknown net, a missing net, the typical SPEF handed over as the slow one,
a renamed port and a changed constraint) and cuts a copy of the GDS. It
passes only when the check fails on every one of the sixteen.
Both targets need the views in ``build/handoff`` and are not part of the
landing checks, which stop before routing.

Checks not run
==============

.. table:: Checks left out of runs s6_signoff, release_1_0 and release_1_1, or limited in them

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
                                         GDS of release 1.1 from a build equal to run release_1_1's. Each
                                         time it found 0 markers in 31 rule categories, in 22 to 25
                                         minutes.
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
   ====================================  ==================================================================
