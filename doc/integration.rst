=============================
Bivalve-ROC integration notes
=============================

Bivalve-ROC is one square die with a full pad ring, seal ring and fill,
wire-bonded chip-on-board on the module board. One chip serves each module
and its six front-end chips. These notes cover what you need to place it on
the board, bring it up and test it. The die size, the pad ring and the
timing behind every port are derived in the Bivalve-ROC specification, and
every port's meaning and format is in the Bivalve-ROC interface.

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

The order of the pads around the ring, pad by pad with their positions, is
the pad list that the pad ring script reads (``flow/pads.csv``). The placed
picture shows it, and the bonding diagram of the hand-off is drawn from it.
The core clock pad stays at the south-west corner, where the previous module
board expects it.

Bonding
=======

Every pad gets one bond wire, the supply pads included. The IR-drop budget
assumes that every supply pad is bonded, so none may be left open. The east
side is the most crowded, with the narrowest pad pitch of the ring, so check
the wire angles there first.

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
     - Core and SRAMs. Timed from 1.08 to 1.32 V.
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
     - The forwarded clock is made from its falling edge, so its duty cycle
       and fall time at the pad are held to the limits of the Bivalve-ROC
       specification, section Output window.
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

Reset and run start
===================

Bring the chip up and open a run in this order:

#. Start ``clk``, ``ring_clk`` and the link clocks of the front-ends that
   are powered.
#. Hold ``rst_n`` low for at least its minimum length (Bivalve-ROC
   specification, section Resets), then release it. ``busy`` falls once the
   core has left reset.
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
   ``START_ORBIT``. Remember that each read's data comes back one
   transaction later, so follow each read with another frame.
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

Scan
====

Scan uses the functional pads. Set ``test_mode`` high, which makes ``clk``
clock every domain and lets ``rst_n`` reset every domain directly, and set
``scan_en`` high to shift. Shift at 20 MHz or slower. Chain k (k = 0 to 5)
enters on ``linkK_data[0]`` and leaves on ``out_data[k]``, and the link and
ring clock pins are unused. For a capture, clear ``scan_en`` with ``clk``
stopped, pulse ``clk``, and set ``scan_en`` again with ``clk`` stopped,
because capture cycles and changes of ``scan_en`` are not timed.

.. list-table:: Scan chains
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
     - 1678
     - link 0, core
   * - 1
     - ``link1_data[0]``
     - ``out_data[1]``
     - 1678
     - link 1, core
   * - 2
     - ``link2_data[0]``
     - ``out_data[2]``
     - 1677
     - link 2, ring, core
   * - 3 to 5
     - ``linkK_data[0]``
     - ``out_data[K]``
     - 1677 each
     - link K, core

A lockup latch (``scan_lockup_K_N``, transparent while its clock is low)
stands at each of the seven places where a chain passes from one domain's
clock tree to another, and adds no shift cycle. The order of every chain is
in the scan-inserted netlist and in the chain table that ``make
check-floorplan`` writes (``build/flow/reports/scan_chains.csv``). A shift
of six chains that differ by one flop needs 1678 cycles to load.

Hand-off views
==============

``make handoff`` builds every view from a clean checkout of the repository
and the installed tools into ``build/handoff``, and ``make signoff`` builds
the same layout and judges it.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 28 72

   * - View
     - Content
   * - GDS
     - Full chip with pad ring, seal ring and fill on every layer
       (``bivalve_roc.gds``)
   * - LEF
     - Abstract of the die with its pads (``bivalve_roc.lef``)
   * - Liberty
     - Timing model of the chip at the slow, typical and fast corners
       (``bivalve_roc_slow.lib`` and so on), each written in a session of
       its own corner
   * - Netlist
     - Scan-inserted gate-level Verilog of ``bivalve_roc``, without and with
       supply connections (``bivalve_roc.v``, ``bivalve_roc_power.v``)
   * - SPEF
     - Parasitics extracted from the routed layout with the kit's nominal
       extraction rules (``bivalve_roc.spef``). The kit has no corner rules,
       so the sign-off timing scales the capacitance for its slow and fast
       corners.
   * - SDC
     - Constraints of modes ``func`` and ``shift``
   * - Pad list and bonding diagram
     - Every pad with its side, position, cell and signal
       (``doc/pads.rst``, ``doc/bonding.svg``)
   * - Clock report
     - Insertion and skew per macro and per flop group at the slow, typical
       and fast corners, from the routed layout
       (``build/checks/reports/final_clock_*.txt`` after ``make signoff``)

The README of the repository states whether the chip is signed off and
lists any target that is still open.
