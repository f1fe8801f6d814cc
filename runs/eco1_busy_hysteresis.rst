ECO 1: busy hysteresis
======================

ECO 1 adds the hysteresis of ``busy`` and the register ``BUSY_HYSTERESIS``
(0x406) to release 1.0's routed layout, as the ECO 1 plan describes. The
figures below come from the clean ``make signoff`` of run release_1_1 at
commit be96fb7, unless a line names another build. Three builds of
the ECO, at 4, 8 and 14 threads and from three clones, gave the same
synthesized netlist (sha256 0ad310381a2f7933...) and the same routed DEF
(e79af174932704c0...). Their release 1.0 layouts gave run release_1_0's
synthesized netlist (6416ad7feb742717...) and routed DEF
(bf2965987f38a67a...), so the ECO starts from release 1.0's database as it
was signed off.

What changed
------------

The patched RTL synthesized to 44,613 cells (10,453 registers), against
release 1.0's 44,302 (10,442). ``eco/cones.py`` listed 17 changed registers
(the six link busy flops and ``result[10:0]``) and 12 new cells (the eleven
``busy_hysteresis`` flops and their clock gate), and copied the fan-in cones
of both, 1,155 gates, from the patched netlist::

   cones: 17 changed registers, 12 new registers and clock gates
   cones: 1155 gates to copy, 808 outputs of kept registers, macros and pads as inputs

The ECO stage (``eco/eco1.tcl``, log ``build/eco1/flow/reports/eco1.log``)
then reported::

   eco1: the changed registers' old cones hold 1080 cells
   eco1: placed 1167 new cells, 6.1 um from their centres on average, 291.9 um at most
   eco1: clock gate u_core.u_config_regs.u_busy_hysteresis_gate.u_cell drives 11 flops through 2 leaf buffers
   eco1: 102 new inputs moved onto a nearer net of their source's tree
   eco1: removed 690 cells of the old cones
   eco1: chain lengths 1741 1741 1740 1740 1740 1740, new flops shared out as 2 1 2 2 2 2
   eco1: 2276 new and changed nets open to the repair, every other net and kept cell held
   eco1: routed round 1, worst setup -0.147 ns, worst hold 0.079 ns
   eco1: routed round 2, worst setup 0.209 ns, worst hold 0.079 ns
   eco1: cells: 1167 in the change list, 1136 added in all, 690 removed
   eco1: nets: 2243 routed again

The repair took the new cones' own buffers out where they were not needed,
added buffers on the release mark bus and the scan wires, and rebuilt some
of the new cones' logic. The first routed round missed setup by 0.147 ns on
the path from ``BUSY_THRESHOLD`` through the release mark to link 4's busy
flop, and the second round met it. No kept cell was resized or moved.

.. table:: The change as the sign-off's frozen check counts it

   ==================  ======  ====  ==========================================
   Figure              Value   Goal  What it counts
   ==================  ======  ====  ==========================================
   cells_added         1136    1700  New cells, the repair's buffers included
   cells_removed       690     1200  Old cone cells that drove nothing
   cells_resized       0       50    Kept cells of another size
   cells_moved         0       0     Kept cells in another place
   nets_rerouted       3304    4000  Nets whose wires differ from release 1.0's
   ==================  ======  ====  ==========================================

The eleven new flops stand in all six chains, two each in chains 0 and 2 to
5 and one in chain 1, so the chains hold 1743 and five times 1742 flops, and
the scan shift simulation shifted a pattern through each of them.

Masks
-----

``eco/mask_diff.py`` compared the two final GDS files layer by layer (a flat
XOR on each layer, from builds of commit 69c7fac, whose routed DEFs equal run
release_1_1's). These are the layers that differ; the other 37 layer and
datatype pairs are equal, and datatype 22 is fill::

   Activ 1/0            changed      14896 shapes     10076.22 um2
   GatPoly 5/0          changed      33555 shapes     10502.70 um2
   Cont 6/0             changed      35883 shapes       907.93 um2
   Metal1 8/0           changed      26412 shapes      5527.63 um2
   Metal1 8/2           changed       7595 shapes      1527.22 um2
   Metal1 8/22          changed       2010 shapes      2894.40 um2
   Metal2 10/0          changed      94579 shapes     10232.29 um2
   Metal2 10/22         changed       9835 shapes     22179.88 um2
   pSD 14/0             changed         40 shapes        17.96 um2
   Via1 19/0            changed     238812 shapes       304.52 um2
   Via2 29/0            changed     244276 shapes       437.42 um2
   Metal3 30/0          changed      60615 shapes     17463.44 um2
   Metal3 30/22         changed      12147 shapes     27872.52 um2
   NWell 31/0           changed         40 shapes        18.02 um2
   Via3 49/0            changed       4932 shapes       178.05 um2
   Metal4 50/0          changed      25673 shapes     21676.77 um2
   Metal4 50/22         changed      18752 shapes     41231.52 um2
   Via4 66/0            changed       1826 shapes        65.92 um2
   Metal5 67/0          changed       4715 shapes      9798.74 um2
   Metal5 67/22         changed      12779 shapes     31413.96 um2

The masks that change are Activ, GatPoly, pSD, NWell, Cont, Metal1 to
Metal5 with their fill, and Via1 to Via4. nSD, the Activ and GatPoly fill,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged. A metal-only change was
not possible, since the change needs new flops and a clock gate and release
1.0 has no spare cells.

Before and after
----------------

.. table:: Sign-off figures of release 1.0 and release 1.1 (both from run release_1_1)

   ========================================  ========================  ========================
   Figure                                    Release 1.0               Release 1.1
   ========================================  ========================  ========================
   func setup slack, slow / typ / fast (ns)  +0.283 / +0.553 / +0.287  +0.269 / +0.558 / +0.290
   func hold slack, slow / typ / fast (ns)   +0.357 / +0.211 / +0.108  +0.357 / +0.211 / +0.108
   shift setup slack, slow (ns)              +4.814                    +4.798
   shift hold slack, fast (ns)               +0.108                    +0.108
   port skew (ns)                            0.312                     0.312
   clock slew (ps)                           138                       138
   IR drop (%)                               0.488                     0.493
   power on the workload (mW)                80.87                     80.89
   synthesized cells                         44,270                    44,581
   registers                                 10,442                    10,453
   placed cells                              58,351                    58,797
   cell area (um2)                           1,128,419                 1,132,637
   utilization (%)                           52.61                     52.68
   wire length (um)                          4,006,428                 4,101,652
   vias                                      452,852                   459,523
   timed endpoints                           56,028                    56,096
   DRC markers, router violations            0, 0                      0, 0
   coverage, lines / branches (%)            100 / 99.70               100 / 99.71
   mutants, overall / control (%)            93.3 / 100                93.3 / 100
   ========================================  ========================  ========================

The ECO stage judges its own timing on wires extracted with the
technology's via resistances and the router's earlier extraction engine,
read at the sign-off's capacitance factors. On the final layout it found a
worst setup slack of +0.209 ns and a worst hold slack of +0.079 ns over both
modes and corners, against the sign-off's +0.269 ns and +0.108 ns on the
same layout, so the stage reads a little more pessimistically than the
sign-off.

What failed on the way
----------------------

The ECO was built up on release 1.0's database in a scratch build, and these
faults were found there, in this order:

* The first layout left the new clock gate driving its eleven flops
  directly. The sign-off failed its fanout (11, at most 8) and its clock
  slew (204 ps at typical, at most 150) on those pins. The gate now drives
  two leaf buffers.
* The stage first judged its timing with the router's current extraction
  engine at nominal capacitance and found +0.506 ns of setup slack, while
  the sign-off found +0.091 ns on the same layout, and -0.076 ns on the next
  one. The stage now extracts as the hand-off does and reads the wires at the
  sign-off's capacitance factors, and its two routed repair rounds brought
  the sign-off's worst setup slack to +0.280 ns on the scratch layout.
* The equivalence proof of the scratch layout's netlist rejected it with a
  combinational loop through a new buffer. Moving the new inputs onto the
  nearest net of their source's buffer tree had counted new buffers as part
  of the tree, so that buffer's input landed on its own output. Only kept
  buffers count as the tree now, and the next netlist was proved equal to
  the patched RTL.
* Restoring the kept cells' placement status at the end also set the new
  cells back to unplaced, and the extraction stopped on 1,950 pins without
  placed metal. The status is now saved for kept cells only.

Checks
------

* ``make eco1-bench``: all eight chip tests (the seven of release 1.0 and
  ``+test=hysteresis``) and all nine unit benches passed on the patched RTL.
  The new test failed on release 1.0's RTL, at its read-back of 0x406.
* ``make eco1-equiv``: the ECO's routed netlist is equivalent to the patched
  RTL (exit 0, with ``scan_en`` and ``test_mode`` low). The sign-off's equiv
  and rtl checks passed on it too.
* ``make eco1-xcheck``: no control output unknown after reset on the patched
  RTL.
* ``make eco1-scan-shift``: each chain shifted its pattern through in
  exactly 1743 (chain 0) or 1742 cycles.
* The sign-off on the ECO's configuration: 30 checks passed with
  ``--record`` and 32 with ``--release``, among them frozen, goals, faults
  (12 of 12 mutants caught), gatesim, mutants, coverage, DRC and LVS.
* The project's own checks on the ECO layout: stage reports, utilization
  (52.68%), current density (worst 0.316 of the limit), pads, and the
  hand-off views with their check (16 of 16 bad copies rejected on them).
* ``make antenna-strict`` on the ECO's GDS: 0 markers.

Not run or weak
---------------

* The hysteresis cases check ``busy`` after the fill settles, since the
  cycle in which the fill changes cannot be seen at the ports. The two-cycle
  bound is checked for register writes only, with a window that allows one
  cycle for the ring's synchronizer. Only link 2 fills in them; the OR of
  several busy links under hysteresis is not exercised, though the existing
  ``ring`` test covers several links at a threshold.
* ``busy_limit_tb`` checks every threshold at a hysteresis of 0, and about
  4,000 other pairs of the 4.2 million.
* The mutant that turns "hysteresis below threshold" into "not above" is
  equivalent and was left out of the faults.
* The mask comparison is a flat XOR of each layer and says nothing of which
  change a shape belongs to.
