ECO 2: per-link busy history
============================

ECO 2 adds the register bits ``busy_seen`` (``STATUS`` [29:24]) to release
2.0's routed layout as a metal-only change, as the ECO 2 plan describes.
Release 2.1 is release 2.0 with this ECO. The figures below come from the
clean ``make signoff`` of run release_2_1 at commit 04acc12, unless a line
names another build. Run release_2_1 rebuilt release 2.0 first and gave run
release_2_0's synthesized netlist (sha256 564c4fc6c04035a1...) and routed
DEF (ad80b932b159b2f4...), so the ECO starts from release 2.0's database as
it was signed off. A trial build of the ECO (run eco2_trial, a clone of
commit 337c484 with the ECO's files of commits 773a998 to 4a0cc5f copied in)
gave the same ECO DEF (sha256 32ce1205df77742f...) as run release_2_1.

What changed
------------

The patched RTL synthesized to 35,265 cells (10,459 registers), against
release 2.0's 35,303 (10,453); synthesis restructures the read multiplexer,
so only the registers' next states, not the gates, can be compared between
the two netlists. ``eco/spare_eco.py``
simulated release 2.0's layout netlist and the patched netlist with the same
131,072 patterns on every register, macro and pad output, the 11 address
bits that meet the new flops' outputs taking every combination, and found
exactly the planned change::

   spare_eco: 6 registers change their next state, 6 are new, 0 are gone
   spare_eco: u_core.u_config_regs.result[24]$_DFF_PN0_: next state differs in 7 of 131072 patterns,
              select high in 14; 0 nets are the select, 84 pairs of nets make it
   spare_eco: CLK tree of u_pad_clk/p2c: 627 leaf nets, depth 23 on 282 of them
   spare_eco: RESET_B tree of u_core.u_core_reset.u_bypass/X: 1075 leaf nets, depth 11 on 227 of them
   spare_eco: select: spare_6_2_4 NAND2 of _12510_ and _13230_, spare_6_2_3 inverts it
   spare_eco: check: 10459 registers take the patched netlist's next state in 131072 patterns,
              the new flops' clock and reset come from the patched netlist's roots

Each ``busy_seen`` bit takes a spare flop and two NAND2 gates of one group,
on the inverted busy of its link and an inverted copy of ``run_arm``, which
existing inverters already drive. Its read mux stands in the group nearest
to the ``result`` flops that has a mux free, and the flop group's strong
buffer carries the flop's output there where the two groups differ. The
select of the six muxes is a spare NAND2 of the address decode of 0x408
(``_12510_``) and the register-read strobe (``_13230_``), inverted by the
same group's strong inverter.

.. table:: Spare cells in use (core coordinates of the group's flop, um)

   ======  =================================  ==========================  ================================  ================================================
   Bit     Flop and NAND2 gates               Read mux                    Clock leaf                        Reset net
   ======  =================================  ==========================  ================================  ================================================
   0       ``spare_5_3`` (2049.6, 1409.9)     ``spare_6_3`` (2343.4, 1409.9)  ``clknet_leaf_535__00518_``   ``signal_tree_u_core_u_core_reset_u_bypass_0_480_net``
   1       ``spare_6_4`` (2348.6, 1708.6)     ``spare_6_4``               ``clknet_leaf_605__00518_``       ``signal_tree_u_core_u_core_reset_u_bypass_0_769_net``
   2       ``spare_7_3`` (2645.3, 1406.2)     ``spare_7_3``               ``clknet_leaf_539__00518_``       ``net15840``
   3       ``spare_4_3`` (1759.2, 1402.4)     ``spare_6_2`` (2365.4, 1107.5)  ``clknet_leaf_518__00518_``   ``signal_tree_u_core_u_core_reset_u_bypass_0_458_net``
   4       ``spare_6_3`` (2343.4, 1409.9)     ``spare_7_4`` (2644.3, 1704.8)  ``clknet_leaf_538__00518_``   ``signal_tree_u_core_u_core_reset_u_bypass_0_576_net``
   5       ``spare_5_2`` (2053.0, 1107.5)     ``spare_7_2`` (2648.2, 1107.5)  ``clknet_leaf_597__00518_``   ``signal_tree_u_core_u_core_reset_u_bypass_0_432_net``
   ======  =================================  ==========================  ================================  ================================================

The change uses 30 of the 490 spare cells: 6 flops, 13 NAND2, 6 MUX2, 4
strong buffers and 1 strong inverter, in 9 of the 35 groups. Every tie cell
still drives at least one spare input, so none was freed. 30 nets are new
and 51 existing nets gain or lose a pin: 22 tie nets, the 6 old next states
of ``result[29:24]``, 6 inverted link busy nets, 3 inverted copies of
``run_arm``, the 2 inputs of the select, 6 leaves of the core clock tree
and 6 nets of the core reset tree. Every chosen net has wires on Metal4 or
below and at most eight loads with the new one.

The router routed the 81 nets in a session of their own, with the wires of
the other 55,023 nets held as special wiring::

   eco2_route: 55023 nets held with 1066744 shapes, 81 nets to route
   [INFO GRT-0018] Total wirelength: 17829 um
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

``eco/def_splice.py`` then put the 81 nets' new wires, 16.2 mm on Metal2
(1.4), Metal3 (8.6) and Metal4 (6.2), into the patched DEF, and no other
net's wires changed.

.. table:: The change as the sign-off's frozen check counts it (run release_2_1)

   ==================  ======  ====  ==========================================
   Figure              Value   Goal  What it counts
   ==================  ======  ====  ==========================================
   cells_added         0       0     New cells
   cells_removed       0       0     Cells of release 2.0 gone
   cells_resized       0       0     Cells of another size
   cells_moved         0       0     Cells in another place
   nets_rerouted       81      100   Nets whose wires differ from release 2.0's
   ==================  ======  ====  ==========================================

The frozen check held ports, pins, pin order, outline, placement and base
layers, found Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and TopVia2 equal
to release 2.0's, and allowed the clock tree its six new sinks, the spare
flops in use.

Masks
-----

``make eco2-masks`` compared the two final GDS files layer by layer (a flat
XOR on each layer; datatype 22 is fill). These are the layers that differ;
the other 48 layer and datatype pairs are equal::

   Metal2 10/0          changed       2374 shapes       290.26 um2
   Metal2 10/22         changed        433 shapes      1319.68 um2
   Via1 19/0            changed        459 shapes         4.37 um2
   Via2 29/0            changed       1808 shapes        12.20 um2
   Metal3 30/0          changed       1490 shapes      1801.73 um2
   Metal3 30/22         changed       2711 shapes      5599.48 um2
   Via3 49/0            changed        205 shapes         7.40 um2
   Metal4 50/0          changed        383 shapes      1386.00 um2
   Metal4 50/22         changed       1395 shapes      3846.60 um2

Six masks change: Via1, Metal2, Via2, Metal3, Via3 and Metal4, with the
fill of the three metals. Activ, GatPoly, the implants, NWell, Cont, Metal1,
Via4, Metal5, the top metals and their vias, and all their fill are
unchanged. Metal1 stays as it was because the router reaches every spare
pin from Metal2 through Via1. A change on Metal1 to Metal3 alone was tried
first and could not be built: the old next state of ``result[29]`` already
has wires on Metal4, and every changed net is routed again whole.

Timing
------

``make eco2-paths`` reported the worst path into each new flop and each
changed read bit on extracted wires. The read bits lost about 1.1 ns of their
setup slack to the mux and its wires, and keep more than 3 ns; no path of
the change needs a spare buffer as hold delay::

   eco2_paths: slow: worst setup 3.078 ns, worst hold 0.611 ns over 12 endpoints of the change
   eco2_paths: fast: worst setup 7.237 ns, worst hold 0.209 ns over 12 endpoints of the change

The stage's own timing on the whole layout (``make eco2-stage-reports``,
extracted wires with the sign-off's engine and capacitance factors) against
the sign-off's on the same layout:

.. table:: Worst slack of the ECO layout, in ns

   ======================  ==========  ===========
   Check                   Stage       Sign-off
   ======================  ==========  ===========
   func setup, slow        +0.612      +0.694
   func setup, fast        +0.208      +0.173
   func hold, slow         +0.335      +0.331
   func hold, fast         +0.118      +0.118
   ======================  ==========  ===========

Clock tree
----------

The tree was not built again. The six flops hang on existing leaves at the
tree's modal depth of 23 buffers below the ``clk`` pad, each leaf with fewer
than eight sinks before. They arrive at 3.615 to 3.678 ns at slow, inside
the span of the other sinks (3.367 to 3.747 ns), so insertion and skew are
as in release 2.0: 3.291 ns from the pad's input and 3.747 ns from the port
at slow, skew 0.380 ns without derates and 0.561 ns with OCV (0.562 ns in
release 2.0). The clock report counts 7,951 flops and 8 SRAM clock pins.

Scan
----

The six flops stay off the chains, with scan enable and scan input tied low
as placed. The chains keep release 2.0's wiring and lengths (1743 and five of
1742), and ``make eco2-scan-shift`` shifted a pattern through all six of them
on the ECO netlist, with the six flops named off the chains::

   scan_chains: 55162 instances, 10453 scan flops, 29 spare scan flops with their inputs tied low,
                6 flops off the chains with scan enable and scan input tied low
   scan_chains: 10453 of 10453 scan flops on 6 chains, lengths 1742 to 1743

Equivalence
-----------

The sign-off's equiv check proved the ECO's final netlist equal to the
patched RTL's synthesized netlist (6 of 6 items), and ``make eco2-equiv``
proved that netlist equal to the patched RTL::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
            with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The equivalence checker did not decide the final netlist against the RTL
directly. On the ECO's routed netlist it ended without an answer (exit 2)
in each of six jobs, and on release 2.0's routed netlist too: its 1,626
clock gate copies leave registers without a partner, and the search for a
relation between the registers ran out of time::

   job                                                       result
   as CI's placed proof, 1200 s, cloned gates allowed         exit 2 after 692 s
   registers paired, spare flops renamed                      exit 2 after 18 s (2160 registers without partner)
   reset rst_n=0 for 8 cycles                                 exit 2 after 767 s
   clock gates read as enables                                exit 2 after 654 s
   mode settled                                               exit 2 after 775 s
   reset, enables and unset registers chosen after reset      exit 2 after 1463 s
   release 2.0's routed netlist, CI's placed job, 1200 s      exit 2

``make eco2-equiv-final`` keeps the last job for a later checker; make
signoff does not run it, and ``tb/pending`` names it as open.

Before and after
----------------

.. table:: Sign-off figures of release 2.0 and release 2.1 (both from run release_2_1)

   ==========================================  ========================  ========================
   Figure                                      Release 2.0               Release 2.1             
   ==========================================  ========================  ========================
   func setup slack, slow / typ / fast (ns)    +0.694 / +0.394 / +0.173  +0.694 / +0.394 / +0.173
   func hold slack, slow / typ / fast (ns)     +0.331 / +0.203 / +0.118  +0.331 / +0.203 / +0.118
   shift setup slack, slow (ns)                +4.532                    +4.532
   shift hold slack, fast (ns)                 +0.118                    +0.118
   port skew (ns)                              0.304                     0.304
   clock slew (ps)                             132                       132
   IR drop (%)                                 0.330                     0.329
   power on the workload (mW)                  66.02                     65.50
   clock tree power (mW)                       15.00                     15.00
   synthesized cells                           35,271                    35,233
   registers                                   10,453                    10,459
   placed cells                                55,064                    55,064
   cell area (um2)                             1,138,989                 1,138,989
   utilization (%)                             52.79                     52.79
   wire length (um)                            3,944,765                 3,958,040
   vias                                        443,955                   444,229
   timed endpoints                             59,567                    59,591
   DRC markers, router violations              0 / 0                     0 / 0
   coverage, lines / branches (%)              100.00 / 99.72            100.00 / 99.72
   mutants, overall / control (%)              90.0 / 100.0              90.0 / 95.0
   ==========================================  ========================  ========================

The figures that moved did so for the reasons below. The slack, hold,
skew and IR figures are those of release 2.0 within a picosecond or a tenth
of a millivolt. The power fell by 0.53 mW, 0.43 of it in the pads, because
the workload run of release 2.1 ends with one more ring frame (the
``STATUS`` read of the busy history). The run grew from 155.4 to 159.9 us,
and its energy by 213 nJ, 47 mW over the added time, below the average. The wire length grew by the 81 rerouted nets'
13 mm, and the sign-off's cell count of the patched netlist is 38 cells
below release 2.0's. One more control mutant of the sign-off's draw
survived, since the draw follows the design; it is now a fault (see below).


What failed on the way
----------------------

The ECO was built up on release 2.0's database in the trial build, and these
faults were found there, in this order:

* The first comparison used 512 random patterns and found no changed
  ``result`` bit: a ``STATUS`` read needs one address of 2,048, which no
  pattern hit. The inputs of the decoded signals that meet the new flops'
  outputs now take every combination, 64 times over.
* No net of release 2.0 is the select of the read (review finding H1); the
  address decode and the read strobe exist apart. The stage now searches
  pairs of nets whose AND is the select and builds it on spares.
* The busy flops of links 0, 1 and 4 already drive eight loads (H2). The
  stage now takes each input in either polarity and maps the next state
  again on what it found.
* A change on Metal1 to Metal3 failed at once, since ``result[29]``'s old
  next state has Metal4 wires (see Masks).
* The routing session's DEF could not be written with the held nets still
  special (a patch shape of odd width, ODB-0465). The held wires are now
  dropped before the session writes the changed nets alone.
* The scan check counted the six flops in use as scan flops on no chain
  (H3). It now takes them as named off the chains, with their scan pins
  tied low.
* Run release_2_1's mutant check on the ECO's configuration drew a control
  mutant of release 2.0's bunch window that the benches did not catch: the
  flop ``access_table`` without its reset, which can end a table access
  that nobody started once after reset. The bunch window's unit bench now
  requires ``table_done`` to be exactly 0 from the first reset edge to
  three cycles after reset, and the mutant is a fault of both
  configurations (``signoff run --only faults`` at 6a156e3: 54 of 54 on
  release 2.0's configuration, 13 of 13 on the ECO's).

Not run or not checked: an ATPG run of the ECO netlist; the six flops and
their gates are left to the functional test of ``STATUS``.
