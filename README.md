# Bivalve-ROC

Bivalve-ROC is the readout chip of one module of a time-resolved X-ray
diffraction detector. It takes time-ordered hit records from six pixel
front-end chips over six four-lane links, merges them into one stream sorted by
time, drops hits outside the bunch window of their storage-ring bucket, merges
charge-sharing neighbours into single events, and sends the events off chip on
a 24-bit source-synchronous port. A daisy-chained register ring on its own
10 MHz clock loads the fill-pattern table and the settings. The chip is one
flat level, `bivalve_roc`, in IHP SG13G2 at 100 MHz, with eight SRAMs and 90
wire-bonded pads.

![routed layout of release 2.1](doc/layout_eco2.png)

The picture shows the routed layout of release 2.1 (`make eco2-picture`,
run release_2_1): the six link buffers in rows at the north-west, the bunch
table at the north-east, the output FIFO at the south-east, the logic in the
channels and the east column, and the pad ring. It looks as release 2.0's,
since ECO 2 changed wires only; [doc/eco2_wires.png](doc/eco2_wires.png)
shows the change's wires alone.

## Status

**Release 2.1 is signed off at its targets, and one item of the ECO stays
open.** From a clean checkout of commit 04acc12, `make signoff
SIGNOFF_ARGS=--record` rebuilt release 2.0 (its synthesized netlist and
routed DEF have run release_2_0's hashes), built ECO 2 on that routed
database, and the `signoff` command ended in **SIGNOFF PASS** on both
configurations: 29 checks on release 2.0 and 30 on the ECO, the frozen
check and the ECO's goals among them. The project's own checks passed on
both layouts (run [release_2_1](runs/release_2_1.rst)). Every figure below
comes from that run. `make eco2-release` then ran the release bars on the
ECO's configuration on that build, at commit 6a156e3, and ended in SIGNOFF
PASS (31 checks) with the same figures (run release_2_1_bars).

Release 2.1 is release 2.0 with ECO 2: `STATUS` bits [29:24] record which
link has been busy since the last run arm or core reset (interface, section
Busy history). The ECO is metal-only. It uses 30 of the 490 spare cells and
routes 81 nets again, no cell is added, removed, resized or moved, and only
the masks Via1, Metal2, Via2, Metal3, Via3 and Metal4 (with the fill of the
three metals) differ from release 2.0's. Metal1, Metal5 and the top metals
are unchanged. [runs/eco2_busy_seen.rst](runs/eco2_busy_seen.rst) records
the change: the spares and nets used, the masks, the figures before and
after, and what failed on the way. Release 2.0 recovered the power of
release 1.1 ([runs/power_recovery.rst](runs/power_recovery.rst)).

Open: the equivalence checker did not decide the ECO's final netlist
against the patched RTL. It ended without an answer in six jobs, as it does
on release 2.0's routed netlist, whose clock gates have 1,626 copies. The
sign-off's equiv check proved the final netlist equal to the patched
synthesized netlist, which the checker proved equal to the patched RTL.
`tb/pending` lists the item, and `make eco2-equiv-final` tries it again.

How to build each release (a clone holds no tags, so name the commits):

- Release 2.1: the main line. `make signoff SIGNOFF_ARGS=--record` builds
  release 2.0 and ECO 2 on top of it and signs off both; `make eco2` builds
  the ECO layout alone in `build/eco2`, after `make gds`.
- Release 2.0: the main line too. `make gds` builds its layout, whose
  sign-off configuration is `signoff/bivalve_roc.toml`; commit 337c484 is
  its last record.
- Release 1.1: `git checkout 2dd6a05`, then `make signoff`, which builds
  release 1.0 and ECO 1 on top of it; `make eco1` builds the ECO layout
  alone in `build/eco1`.
- Release 1.0: `git checkout faec5d0`, then `make signoff SIGNOFF_ARGS=--record`
  or `make gds`.

At the commits of releases 1.0 and 1.1 the sign-off's lock check fails
beside the current locked limits, which hold release 1.1's chip testbench:
their `tb/` is release 1.0's, without the hysteresis cases. Their other
checks are as their run records give them.

| target | specification | release 2.1, measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.694 ns (func, slow), +0.394 ns (typ), +0.173 ns (fast), TNS 0, as in release 2.0 | release_2_1 |
| scan shift | 20 MHz | setup slack +4.532 ns (shift, slow) | release_2_1 |
| hold | 0.05 ns uncertainty, slow and fast | hold slack +0.118 ns (func, fast), +0.331 ns (slow); shift +0.118 ns (fast) | release_2_1 |
| power | at most 68.0 mW on the workload (goal of release 2.0) | 65.5 mW: clock tree 15.0, registers 16.5, logic 1.2, SRAMs 4.1, pads 28.7 (release 2.0: 66.0 mW, on a workload run without the final `STATUS` read) | release_2_1 |
| clock insertion | at most 3.5 ns from the pad | 3.291 ns slow, 2.131 ns typ, 1.486 ns fast, from the clk pad's input (3.747 ns at slow from the clock's edge at the port, the board's driver model included; both counts for each release in [doc/integration.rst](doc/integration.rst), section Clock report) | release_2_1 (clock report) |
| clock skew | at most 0.6 ns over core flops and SRAM clock pins, gated or not | 0.380 ns slow, 0.263 ns typ, 0.197 ns fast without derates; 0.561 ns slow, 0.385 ns typ, 0.281 ns fast with OCV, the six new sinks included | release_2_1 (clock report) |
| link ports | registers within 0.5 ns of their clock's mean | 0.304 ns worst | release_2_1 |
| hold buffers | under 8% of cell area | 2.79% | release_2_1 (stage reports) |
| IR drop | 3% per rail | 0.33% (3.95 mV) | release_2_1 |
| current density | DC limits of the technology LEF | worst 0.249 of 1 mA/um (Metal1) | release_2_1 |
| DRC, LVS | clean, fill to density | 0 markers (check pass), LVS pass | release_2_1 |
| routing | no overflow, no violations, signals up to Metal5, pads on TopMetal2 | 0 router violations, routing check pass | release_2_1 |
| ECO 2, frozen | no cell added, removed, resized or moved; Metal5, top metals and their vias unchanged; at most 100 nets routed again | 0, 0, 0, 0; frozen check pass; 81 nets routed again | release_2_1 |
| merge rate | 100% | 100.0 (`FIGURE merge_rate_pct`) | release_2_1 (bench) |
| output rate | 50 M frames/s | 50.0 (`FIGURE output_mevents_per_s`) | release_2_1 (bench) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | release_2_1 |
| mutants | 26 of 30, 14 of 20 control; every mutant of the new lines | 90% overall (27 of 30), 95% of control (19 of 20) on the ECO's draw; 12 of 12 busy history mutants caught (faults); the control survivor is now a fault of both configurations, caught (54 of 54 faults on release 2.0's configuration and 13 of 13 on the ECO's at 6a156e3) | release_2_1 |
| cells | about 32,000 (estimate) | 35,233 synthesized from the patched RTL by the sign-off's count at `WINDOW_DEPTH` 16 (35,271 in release 2.0), 55,064 placed as in release 2.0, 490 of them spares, 30 of those in use | release_2_1 |
| utilization | 52% | 52.8% routed | release_2_1 |
| die | 3114.72 um square, fixed at RTL freeze | core 2388.96 um, die 3114.72 um (9,701,481 um2) | release_2_1 |

The cell count is the requirements' estimate. At `WINDOW_DEPTH` 16, the
smallest depth they accept, the design synthesizes to 35,303 cells in
release 2.0, whose clock gates replaced the enable multiplexers of 4,647
registers (44,613 in release 1.1), and the patched RTL of release 2.1 to
35,265; the specification breaks the planned size down by unit.

Closed: the RTL with unit benches, the Murphi models, the reference model,
the chip's self-checking testbench and its probes of the output port and the
SRAM controls, gate-level runs on the synthesized and final netlists,
constraints for both modes, synthesis, six scan chains stitched by location
with lockup latches, the floorplan, pad ring, SRAM rows and grid, the clock
trees with the lane capture flops clocked near their pads, reset and
`scan_en` trees built from the placement, routing, the timing ECO stage on
the routed database, the GDS with seal ring and fill, the hand-off views with
their check, and the project's own checks (utilization, current density, pad
list and bonding diagram, scan shift, four-state reset, clock report with and
without OCV, hold-buffer share, and a stricter antenna deck on the whole
GDS), each seen to fail on a bad input. Release 1.1 added the busy
hysteresis as a functional ECO (findings E1 to E10). Release 2.0 adds: ECO 1
merged into the RTL and tests; the power plan and its review (findings P1 to
P10 in [doc/design_review.rst](doc/design_review.rst)); 121 clock gates
through the `clock_gate` wrapper; `make equiv-gating`, which proves the
gated netlist equal to the ungated RTL register by register; 40 mutants of
the gates' enables as faults, each caught by `make gating-tests`; a unit
bench of the OR of several links' busy under hysteresis; gate copies beside
their registers and a clock report split into gated and free sinks; the
flow's own extraction with the technology's cut resistances, the sign-off's
extraction engine and its capacitance factors; 490 spare cells; the power by
unit (`make power-by-unit`), a wire density map (`make wire-map`) and the
wires' switching power by driver group (`make wire-power`). Release 2.1
adds: the busy history in the specification, the interface and their review
(findings H1 to H7); the RTL and test patches in `eco/`; the metal-only ECO
stage on the spare cells (`make eco2`), which compares every register's
next state with the patched netlist by simulation, maps the new logic onto
spare types, and routes the changed nets with every other wire held; its
sign-off configuration with the frozen table and goals; the masks held to
Metal1 to Metal4 (`make eco2-masks`); 13 mutants of the new lines and one
survivor of the draw as faults.

Open: the equivalence proof of the ECO's final netlist (above). `tb/pending`
holds that row alone. The placement was not re-planned for release 2.0,
since the wires no longer pay for it (runs/power_recovery.rst, section
Placement). Checks left out or limited are listed in
[doc/integration.rst](doc/integration.rst), section Checks not run: the
kit's extra DRC rules, DRC and LVS inside the SRAMs and pad cells, which are
black boxes, and an ATPG run. The pad inputs have no gate area in the kit's
LEF, so the antenna checks of the router and of the sign-off do not judge
them. `make antenna-strict`, a stricter copy of the kit's KLayout antenna
deck, found 0 markers on the GDS of releases 1.0, 1.1, 2.0 and 2.1.

Weaknesses that stay listed:

- The tree builder's result is not stable on this design. Trees with the
  same settings on two placements that differed only in register names gave
  3.160 and 3.696 ns of insertion, and 0.599 and 0.655 ns of skew with OCV,
  at slow. The kept tree meets both limits with 0.039 ns to spare on
  the skew with OCV; a later change of the placement may need another tree.
  ECO 2 did not build the tree again: its six flops hang on existing leaves.
- The clock report counts insertion from the `clk` pad's input since
  release 2.0; the figure from the clock's edge at the port, with the
  constraints' model of the board's driver, is 3.747 ns at slow, over
  the 3.5 ns. Counted the same two ways on its own layout, release 1.1
  had 2.903 and 3.359 ns (it reported 3.140 ns then, from the port at the
  nominal capacitance).
- CI takes about 24 minutes, above the 20 it aims at (1,438 s at b0320d6
  on an idle machine). The sign-off's chip bench takes about 1,250 s of
  it, most of that one large C++ unit's compile, which no thread option of
  the command splits; its thread option already defaults to every core.
  Running the other checks of a landing at a lower priority beside it did
  not shorten it. The ECO's patches and busy history cases take 3 s.
- ECO 2's six flops stay off the scan chains, so scan neither loads nor
  observes them; their faults and those of the 16 spare cells that serve
  them only (22 cells) rest on the functional test of `STATUS`. No ATPG
  ran on either release.
- The chip bench cannot place a busy cycle exactly: its single-cycle case
  retries until the busy pin shows a one-cycle pulse, and it reads `STATUS`
  in the first ring frame after core reset, not in the first core cycle.
  The settings bench covers both cycle-exact cases; the clear one cycle
  early is caught there alone. The workload's final `STATUS` read compares
  zeros, since no link comes near the threshold there.
- The 1,626 gate copies cost about 5 mW of clock tree power: the
  sign-off's clock tree figure was 9.53 mW on the first gated layout
  without them and is 15.00 mW now.
- The sign-off's mutant check judges the merge node's skid enable widened
  to every take equivalent, since the skid's contents are read only behind
  its valid flag. `make equiv-gating`, which compares every register, failed
  on that mutant in a scratch copy (no answer after 278 s, exit 2, with the
  skid gates named as suspects); it is not a fault of the configuration.
- The equivalence case with one changed gate passes when the checker ends
  without an answer but names the changed gate; behind the clock gates it
  no longer finds the trace within its budget.
- The registers that load in every cycle and are read behind a valid bit
  (about 3 mW) stay ungated.
- Three or more bad headers at the true position within 8 rounds can still
  let a payload group that imitates a header win the deframer's hunt
  (Bivalve-ROC specification, section Link receiver).
- Three mutants survive the sign-off's mutant check on both releases'
  draws, whose chip bench may not look inside the design, and a fourth on
  the ECO's draw: the bunch window's `access_table` without its reset,
  which only the bunch window's unit bench and its fault catch. Only `make probe` sees the two of the SRAM
  read enables. The third, bit 0 of merge node 0's last taken link stuck
  at 1, shows only when link 1 returns at exactly the time of link 0's last
  take. The merge tree's unit bench now has that case at each level-1 node
  and the mutant is a fault of the configuration, but the chip bench still
  lacks it.
- The probe's run-arm case forces the port's input rather than writing the
  ring.
- The hysteresis cases of the chip testbench check `busy` after the fill
  settles and fill one link; the unit bench `busy_links_tb` checks the OR of
  three links, but copies roc_core's threshold selection and reads the fill
  from inside the buffers.
- The south-west of the core stays nearly empty, while the link buffers'
  logic crowds under the SRAM stack (`doc/wire_density.png`). The placement
  was not re-planned: the routed wires switch 3.6 of the 66.0 mW, 0.7 of
  them on data nets, and the worst register path has 1.018 ns of setup
  slack at slow (runs/power_recovery.rst, section Placement).

## Use

You need the machine's tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts under `$FLOW_HOME` with the IHP SG13G2 kit under
`$PDK_ROOT`, Verilator, KLayout and Python 3, and `$PYTHON_EXE` naming a
Python that has the `klayout` module (the GDS merge and fill use it). The
synthesis, layout, simulation and equivalence tools and their versions are
listed in [tools/README.rst](tools/README.rst).

The layout sessions take `NUM_CORES` threads (6 unless you set it), synthesis
`SYNTH_THREADS` (6) and the fill `FILL_THREADS` (4). On a shared machine, pass
them to make, for example `make handoff NUM_CORES=4 SYNTH_THREADS=4`. From a
clean checkout that command runs synthesis, the whole layout and the GDS
before it writes the views, in about 10 minutes with 4 threads.

| command | what it does |
|---|---|
| `make test` | every check of a landing (the CI runs it) |
| `make unit` | unit benches of the RTL units |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan, placement with its checks |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make route`, `make eco`, `make gds` | clock trees and routing, the ECO stage on the routed database (`6_eco.odb`), and the GDS with seal ring and fill |
| `make eco-case` | an ECO round on a routed copy with a raised hold target, which must repair it |
| `make signoff SIGNOFF_ARGS=--record` | from a clean checkout: the chip to its GDS, the `signoff` command (writing `runs/signoff.csv`), the project's own checks and the hand-off views |
| `make release` | the `signoff` command with the release bars, after `make signoff` |
| `make eco2` | ECO 2 (release 2.1) on release 2.0's routed database, to its GDS in `build/eco2` |
| `make eco2-release` | the `signoff` command with the release bars on the ECO's configuration, after `make signoff` |
| `make eco2-cases`, `make eco2-bench` | the patches and the busy history cases; every chip bench run and unit bench on the patched copy |
| `make eco2-equiv`, `make eco2-equiv-final` | the patched synthesized netlist proved equal to the patched RTL; the same for the ECO's final netlist, which ends without an answer (open, see below) |
| `make eco2-masks`, `make eco2-paths`, `make eco2-wires-picture` | the masks that differ from release 2.0's GDS; the slack into each new flop and read bit; a picture of the change's wires (`doc/eco2_wires.png`) |
| `make equiv-gating` | the gated synthesized netlist proved equal, register by register, to the ungated RTL of commit 4398770 (release 1.1's function) |
| `make gating-tests` | the unit benches that see a gated register lose an update (the sign-off's faults run it on each mutant of a gate's enable) |
| `make wire-map`, `make power-by-unit`, `make wire-power` | the wire density map of the placed layout (`doc/wire_density.png`), the power of the last sign-off run by unit and group, and its wires' switching power by driver group |
| `make hysteresis-tests` | the chip bench's hysteresis cases and the settings benches (the sign-off's faults run it on each mutant of the hysteresis lines) |
| `make probe` | the chip testbench with probes on the output FIFO's frame starts and every SRAM's controls |
| `make signoff-checks` | the project's own checks on the layout that exists |
| `make antenna-strict` | a stricter copy of the kit's antenna deck on the whole final GDS, pad cells and SRAMs included (about 25 minutes) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlists and SDC in `build/handoff`, then `make check-handoff` |
| `make check-handoff` | the hand-off views against the layout they came from |
| `make handoff-cases` | bad copies of the views, each of which the check must reject |
| `make signoff-function` | sign-off of the RTL, bench, coverage and mutants |
| `make model` | the Murphi models of the merge and the window (outside CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and access outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/floorplan.rst](doc/floorplan.rst): floorplan sizes and places
- [doc/pads.rst](doc/pads.rst) and [doc/bonding.svg](doc/bonding.svg): pad list and bonding diagram (generated)
- [runs/](runs/): the run table and a record of each run that decided something
