============================
ECO 2: per-link busy history
============================

ECO 2 adds each link's busy history to ``STATUS`` (bits [29:24],
``busy_seen``), so that the module controller can tell which link caused
dead time. It is a metal-only ECO on the routed database of release 2.0:
it uses only the spare cells that release 2.0 placed, tie cells that free
up and wires, and release 2.1 is release 2.0 with this ECO. The behaviour is
specified in the Bivalve-ROC interface, section Busy history, and in the
Bivalve-ROC specification, section Busy history.

Release 2.0 stays as it is. Its RTL, testbench, constraints and scripts are
unchanged, ``make`` still rebuilds its database, and a clean build gives the
synthesized netlist and routed DEF of run release_2_0. The ECO starts from
that routed database.

RTL change
==========

The change is a patch in ``eco/`` (``busy_seen.1_rtl.patch``), which make
applies to a copy of the RTL and tests in the build folder. It touches one
file, ``config_regs.sv``: six new flops on the free-running core clock and
core reset, each taking ``link_busy[k] | (busy_seen[k] & ~run_arm)``, and
their read in ``STATUS`` bits [29:24]. The test patch
(``busy_seen.2_tests.patch``) adds the reference model's part and the chip
testbench's directed cases (``+test=busy_seen``).

Registers whose next state changes
==================================

.. list-table:: Changed and new registers
   :header-rows: 1
   :widths: 40 12 48

   * - Registers
     - Count
     - Why
   * - ``u_core.u_config_regs.result[29:24]``
     - 6
     - Read of ``busy_seen`` at address 0x408
   * - ``u_core.u_config_regs.busy_seen[5:0]``
     - 6, new
     - The new flops

Every other register keeps its next-state function. The stage checks this
itself: it simulates the release 2.0 layout's netlist and the patched RTL's
synthesized netlist with the same random values on every register, macro
and pad output (functional mode, ``scan_en`` and ``test_mode`` low), and
compares each register's next state. The equivalence proof of the ECO
netlist against the patched RTL then shows that the list is complete.

Logic on spare cells
====================

Release 2.0 carries 35 spare groups on an 8 by 8 grid over the core, off the
macros. Each group holds two ``inv_1``, one ``inv_4``, two ``nand2_1``, two
``nor2_1``, one ``mux2_1``, one ``buf_1``, one ``buf_4`` and one scan flop
``sdfrbpq_1``, with every input tied low by the group's tie cells. Each
group has one flop, so each ``busy_seen`` bit takes one group for its flop
and gates, and one group, the same or another, for its read mux:

* the flop's next state, ``NAND2(~link_busy[k], NAND2(busy_seen[k],
  ~run_arm))``, as two NAND2 gates, with the inverted busy and run arm taken
  from existing inverters and inverted copies (review finding H2);
* the read: ``result[24+k]`` takes ``MUX2(select, old_next, busy_seen[k])``
  in place of its old next state ``old_next``, where ``select`` is high
  exactly when a ``STATUS`` read executes. The stage searches the layout's
  nets for one with that function, or else for two whose AND it is. No
  single net exists (review finding H1), so a spare NAND2 of the address
  decode of 0x408 and the register-read strobe, and the strong inverter of
  the same group, drive the six muxes. The mux is correct because the old
  next state of bits [29:24] is 0 whenever a ``STATUS`` read executes.
* Where the mux stands in another group than its flop, the flop group's
  strong buffer carries the flop's output to it.

The stage derives each function from the patched netlist, and checks the
mapped logic by simulation before it edits the database. The mutants of the
new lines are faults of the ECO's configuration.

Clock, reset and scan
=====================

* Each new flop takes the core clock from a leaf net of the free-running
  core clock tree near its group, one whose buffer drives fewer than eight
  sinks, at the leaf level of the other core flops. No tree buffer is added,
  moved or resized, and the tree is not rebuilt. The clock report after the
  ECO counts the six new sinks.
* Each new flop takes its reset from the nearest net of the core reset tree
  (the buffer tree behind ``u_core.u_core_reset``), again on a buffer that
  drives fewer than eight loads.
* The new flops stay out of the scan chains, with their scan enable and
  scan input tied low as placed. Joining a chain would cut and reroute the
  chain's wires at six places far from the groups, for six flops whose
  faults the functional test of ``STATUS`` covers. The cost is that scan
  cannot load or observe these six flops and the 24 gates that feed them,
  about 0.07% of the chip's stuck-at faults. The chains stay as release
  2.0's, and the scan shift simulation runs through all six of them on the
  ECO netlist.

Layout change
=============

The ECO is a scripted stage on release 2.0's routed database
(``make eco2``):

1. synthesize the patched RTL with the release's synthesis script, and list
   the registers whose next state differs from the layout's;
2. map the new logic onto spare types, choose one spare group per bit by
   the length of the wires it joins, and pick each input's net among the
   copies of its source's buffer tree;
3. disconnect the chosen spares' inputs from their tie nets and connect
   them, and move each ``result[24+k]`` D pin onto its mux;
4. route only the changed nets, on Metal1 to Metal4, with every other net's
   wiring held as it is;
5. extract the wires as the sign-off does, and time both modes at the slow
   and fast corners; spare buffers serve as repeaters or hold delay where a
   wire needs them;
6. write the DEF, the GDS with seal ring and fill, and the hand-off views.

What stays frozen
=================

The ECO's sign-off configuration compares the final layout with release
2.0's routed DEF. It keeps the ports, pin shapes and order, the outline, the
placement of every cell and the base layers, and holds Metal5, TopMetal1,
TopMetal2 and their vias. Its goals are no cell added, removed, resized or
moved, and at most 100 nets routed again. The bound was set from the change
list before routing: 30 new nets and 51 existing ones that gain or lose a pin
(the spares' tie nets, the six old next states, the inputs, clock leaves and
reset nets that take new loads), with room for a few neighbours. The six new
sinks of the clock tree are its named exception, and the stage names the six
spare flops in use for the scan check and the equivalence proof.

Masks that may change are Metal1 to Metal4, Via1 to Via3 and the metal
fill on those layers. ``eco/mask_diff.py`` lists the masks that did change.

Checks
======

* The chip testbench's directed cases of the busy history
  (``+test=busy_seen``), with every existing test passing on the patched
  RTL unchanged.
* Equivalence of the ECO's final netlist with the patched RTL, gate-level
  simulation, the four-state reset simulation and mutants on the patched
  design, and the mutants of the new lines as faults of the ECO's
  configuration.
* The scan shift simulation through every chain of the ECO netlist.
* ``signoff run`` on the ECO's configuration, with the same locked limits and
  the power goal, and the project's own checks on the ECO layout.
