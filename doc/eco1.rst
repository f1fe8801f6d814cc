=======================
ECO 1: busy hysteresis
=======================

ECO 1 adds hysteresis to each link's busy state, so that ``busy`` no longer
toggles every few core cycles while a buffer's fill hovers at
``BUSY_THRESHOLD``. It is a functional ECO on the routed database of release
1.0, and release 1.1 is release 1.0 with this ECO. The behaviour is specified
in the Bivalve-ROC specification, section Link buffer, and the new register
``BUSY_HYSTERESIS`` (address 0x406) in the Bivalve-ROC interface, section
Register map.

Release 1.0 stays as it is. Its RTL, constraints and scripts are unchanged,
``make`` still rebuilds its database, and a clean build gives the synthesized
netlist and routed DEF of run release_1_0. The ECO starts from that routed
database.

RTL change
==========

The change is a patch in ``eco/``, which make applies to a copy of the RTL
and tests in the build folder. It touches three files of the RTL.

.. list-table:: RTL files of the patch
   :header-rows: 1
   :widths: 22 78

   * - File
     - Change
   * - ``roc_pkg.sv``
     - The settings carry the release mark ``busy_release`` beside
       ``busy_threshold``.
   * - ``config_regs.sv``
     - The register ``BUSY_HYSTERESIS`` (11 flops behind a clock gate of its
       own, like every other setting), its write decode and its read. The
       release mark is ``BUSY_THRESHOLD`` minus ``BUSY_HYSTERESIS``, or 0
       where the hysteresis is not below the threshold. It is combinational
       from the two registers.
   * - ``roc_core.sv``
     - Each link buffer compares its fill with the release mark while its
       busy flop is set, and with the threshold otherwise.

The link buffer itself is not changed. Its busy flop already takes
``enable & (fill > limit)`` every cycle, so with the limit switched by its
own output it holds the hysteresis state, is cleared by core reset and by a
disabled link, and is left alone by a run arm. With ``BUSY_HYSTERESIS`` at 0
the limit is the threshold in both states, so the chip behaves as release
1.0. The latency is unchanged: a register write updates the register at the
end of its execution cycle, the link's busy flop follows one cycle later and
the ``busy`` output flop one cycle after that.

Registers whose next state changes
==================================

.. list-table:: Changed and new registers
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Count
     - Why
   * - ``u_core.g_link[k].u_link_buffer.busy``
     - 6
     - Compared with the release mark while set
   * - ``u_core.u_config_regs.result[10:0]``
     - 11
     - Read of address 0x406
   * - ``u_core.u_config_regs.busy_hysteresis[10:0]``
     - 11, new
     - The new register
   * - ``u_core.u_config_regs.u_busy_hysteresis_gate``
     - 1, new
     - Clock gate of the new register

Bits 31 to 11 of ``result`` keep their function, because the new register
reads 0 there. Every other register keeps its next-state function. The
equivalence proof of the ECO netlist against the patched RTL is what shows
that this list is complete.

Size
====

A trial synthesis of the patched RTL gave 44,613 cells against release 1.0's
44,302 (+311) and 10,453 registers against 10,442. The change list that
``eco/cones.py`` writes from that netlist copies 1,155 gates and adds the 12
new cells (11 flops and the clock gate). Counted cone by cone, with shared
gates in each, the six busy flops take 350 gates (an 11-bit comparator and
limit mux each, and the shared release mark), ``result[10:0]`` 815 (the whole
read multiplexer of those bits) and the new register 16. Synthesis
restructures the whole netlist, so its cones cannot be matched gate by gate
with release 1.0's, and each changed cone is copied whole. The old cones of
the same registers hold 986 gates, of which those not shared with the cones
of ``result[31:11]`` and other registers become dead and are removed. The
repair of the new nets adds buffers on top, mainly on the release mark bus,
which runs from the settings to all six link buffers, and on the scan wires,
and takes out synthesis buffers that the new cones do not need. In run
release_1_1 the ECO added 1,136 cells in all and removed 690, and no kept
cell was moved or resized (record eco1_busy_hysteresis).

The ECO's own goals bound it: at most 1,700 cells added, 1,200 removed, 50
resized, none of release 1.0's cells moved, and at most 4,000 nets routed
again. They stand in ``signoff/bivalve_roc_eco1.toml``.

Layout change
=============

The ECO is a scripted stage on release 1.0's routed database (``make eco1``).
No tool computes the functional patch. The stage:

1. synthesizes the patched RTL with the release's synthesis script;
2. copies the fan-in cones of the changed and new registers from that netlist
   into the database as scan flops, clock gate and gates, connected by
   register, macro and pad names to the existing logic, with each clock,
   reset and scan enable pin on the tree leaf of a kept cell that shares its
   source;
3. takes the fill out, places the new cells at the centre of their
   connections and legalizes them with every other cell locked, and gives
   the new clock gate two leaf buffers, since the tree's leaves drive eight
   sinks at most;
4. moves each new input onto the nearest net of its source's buffer tree;
5. connects the changed registers' inputs to their new cones and removes the
   gates and buffers that drive nothing any more;
6. stitches the new flops into the six chains, each chain taking its share
   before its core flop nearest to them, so that the chains stay equal
   within one flop;
7. repairs slew, capacitance, fanout, setup and hold on the new and changed
   nets only, with every other net and cell held;
8. routes the new and changed nets incrementally;
9. extracts the wires with the via resistances of the technology LEF and the
   router's extraction engine that matches the sign-off's, reads them at the
   sign-off's capacitance factors (1.12 at slow, 0.88 at fast), and repairs
   and routes again what still misses, up to two rounds, with the same
   holds;
10. fills the rows again and writes the database, the DEF, the GDS with seal
    ring and fill, and the hand-off views.

The new clock gate takes its clock from the same clock-tree net as the
``BUSY_THRESHOLD`` gate, and its eleven flops form a branch of their own
behind it and its two leaf buffers. The clock tree is otherwise untouched: no
tree buffer is added, moved or resized.

What stays frozen
=================

The ECO's sign-off configuration compares the final layout with release 1.0's
routed DEF and keeps the ports, pin shapes and order, the outline, the
placement of every cell and the clock tree. The exceptions are named in its
``[frozen]`` table with their reason: the 690 removed cells of the old cones
(placement), and the eleven new flops, the new clock gate and its two leaf
buffers (clock tree). ``eco/frozen_except.py`` writes the removed cells'
names into the table from the ECO stage's report, and ``make eco1`` fails
when the layout removes any other cell. The fill cells are taken out for
the placer and inserted again by position, under the same names where
nothing new stands, and the comparison does not count them.

The ECO changes the masks of the front end and of the routed layers: Activ,
GatPoly, pSD, NWell, Cont, Metal1 to Metal5 with their fill, and Via1 to
Via4. nSD, the Activ and GatPoly fill, TopVia1, TopMetal1, TopVia2 and
TopMetal2 stay as in release 1.0 (``eco/mask_diff.py`` on the two final GDS
files, run record eco1_busy_hysteresis). A metal-only change was not an
option, because the change needs new flops and a clock gate, and no spare
cells were placed in release 1.0.

Checks
======

* The testbench's directed cases of the hysteresis (``+test=hysteresis``),
  with every existing test passing on the patched RTL, and a unit test that
  the release mark equals the threshold for every threshold while the
  hysteresis is 0, which makes the chip behave as release 1.0.
* Equivalence of the ECO's final netlist with the patched RTL
  (``make eco1-equiv``), and gate-level simulation, the four-state reset
  simulation and mutants on the patched design. The sign-off's mutants are
  drawn over the whole design and seldom fall on the new lines, so twelve
  mutants of the new lines stand in the ECO's configuration as faults
  (``tests/cases/eco1_fault_*.patch``), and the hysteresis cases or the
  settings benches must catch each one (``make eco1-faults``). The mutant
  that turns the release mark's "hysteresis below threshold" into "not
  above" is left out: at equal values both give 0, so no input tells them
  apart.
* The scan shift simulation through every chain of the ECO netlist.
* ``signoff run signoff/bivalve_roc_eco1.toml`` with the same locked limits
  as release 1.0, and the project's own checks on the ECO layout.
