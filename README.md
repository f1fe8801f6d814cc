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

![routed layout of release 2.0](doc/layout.png)

The picture shows the routed layout of release 2.0 (`make layout-picture`,
run release_2_0): the six link buffers in rows at the north-west, the bunch
table at the north-east, the output FIFO at the south-east, the logic in the
channels and the east column, and the pad ring.

## Status

**Release 2.0 is signed off.** From a clean checkout of commit d2de94d,
`make signoff SIGNOFF_ARGS=--record` built the chip to its GDS, the `signoff`
command ended in **SIGNOFF PASS** (29 checks, the power goal among them),
and the project's own checks all passed (run
[release_2_0](runs/release_2_0.rst)). Every figure below comes from that
run. `make release` then ran the release bars on that build and ended in
SIGNOFF PASS with the same figures (run release_2_0_bars), and again at
commit 500fbda with the 53 faults of the current configuration (run
release_2_0_bars2).

Release 2.0 has release 1.1's function, with ECO 1 merged into the RTL, on a
new base layout that recovers power. 121 clock gates take 4,647 more
registers off the free-running clock, and the chip draws 66.0 mW on the
workload against 80.9 mW in release 1.1 (goal 68.0 mW; specification,
section Power). The layout carries 490 spare cells for metal-only fixes.
[runs/power_recovery.rst](runs/power_recovery.rst) records the power work:
the plan, the gates, the clock tree behind them, the figures by unit and
group before and after, and what failed on the way.

How to rebuild the earlier releases (a clone holds no tags, so name the
commits):

- Release 1.0: `git checkout faec5d0`, then `make signoff SIGNOFF_ARGS=--record`
  or `make gds`.
- Release 1.1: `git checkout 2dd6a05`, then `make signoff`, which builds
  release 1.0 and ECO 1 on top of it; `make eco1` builds the ECO layout
  alone in `build/eco1`.

At both commits the sign-off's lock check fails beside the current locked
limits, which hold release 1.1's chip testbench: their `tb/` is release
1.0's, without the hysteresis cases. Their other checks are as their run
records give them.

| target | specification | release 2.0, measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.694 ns (func, slow), +0.394 ns (typ), +0.173 ns (fast), TNS 0 (release 1.1: +0.269 ns at slow, +0.290 ns at fast) | release_2_0 |
| scan shift | 20 MHz | setup slack +4.532 ns (shift, slow) | release_2_0 |
| hold | 0.05 ns uncertainty, slow and fast | hold slack +0.118 ns (func, fast), +0.331 ns (slow); shift +0.118 ns (fast) | release_2_0 |
| power | at most 68.0 mW on the workload (goal of release 2.0) | 66.0 mW: clock tree 15.0, registers 16.5, logic 1.2, SRAMs 4.2, pads 29.2 (release 1.1: 80.9 mW) | release_2_0 |
| clock insertion | at most 3.5 ns from the pad | 3.291 ns slow, 2.130 ns typ, 1.486 ns fast, from the clk pad's input (3.747 ns at slow from the clock's edge at the port, the board's driver model included) | release_2_0 (clock report) |
| clock skew | at most 0.6 ns over core flops and SRAM clock pins, gated or not | 0.380 ns slow, 0.263 ns typ, 0.197 ns fast without derates; 0.562 ns slow, 0.385 ns typ, 0.281 ns fast with OCV | release_2_0 (clock report) |
| link ports | registers within 0.5 ns of their clock's mean | 0.304 ns worst | release_2_0 |
| hold buffers | under 8% of cell area | 2.79% | release_2_0 (stage reports) |
| IR drop | 3% per rail | 0.33% (4.0 mV) | release_2_0 |
| current density | DC limits of the technology LEF | worst 0.249 of 1 mA/um (Metal1) | release_2_0 |
| DRC, LVS | clean, fill to density | 0 markers (check pass), LVS pass | release_2_0 |
| routing | no overflow, no violations, signals up to Metal5, pads on TopMetal2 | 0 router violations, routing check pass | release_2_0 |
| merge rate | 100% | 100.0 (`FIGURE merge_rate_pct`) | release_2_0 (bench) |
| output rate | 50 M frames/s | 50.0 (`FIGURE output_mevents_per_s`) | release_2_0 (bench) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | release_2_0 |
| mutants | 26 of 30, 14 of 20 control; every mutant of the hysteresis lines and of the gates' enables | 90% overall (27 of 30), 100% of control; 12 of 12 hysteresis and 40 of 40 enable mutants caught (faults); 53 of 53 faults with the merge tree's survivor at 99e6630 | release_2_0, faults at 99e6630 |
| gated netlist | equal to the ungated RTL of release 1.1's function | proved (`make equiv-gating`, exit 0) | CI at b75c818 |
| cells | about 32,000 (estimate) | 35,271 synthesized by the sign-off's count at `WINDOW_DEPTH` 16 (44,581 in release 1.1), 55,064 placed, 490 of them spares | release_2_0 |
| utilization | 52% | 52.8% routed | release_2_0 |
| die | 3114.72 um square, fixed at RTL freeze | core 2388.96 um, die 3114.72 um (9,701,481 um2) | release_2_0 |

The cell count is the requirements' estimate. At `WINDOW_DEPTH` 16, the
smallest depth they accept, the design synthesizes to 35,303 cells in
release 2.0, whose clock gates replaced the enable multiplexers of 4,647
registers (44,613 in release 1.1); the specification breaks the planned
size down by unit.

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
wires' switching power by driver group (`make wire-power`).

Open: nothing of release 2.0. `tb/pending` holds no row. The placement was
not re-planned, since the wires no longer pay for it
(runs/power_recovery.rst, section Placement). Checks left out or limited are listed in
[doc/integration.rst](doc/integration.rst), section Checks not run: the
kit's extra DRC rules, and DRC and LVS inside the SRAMs and pad cells, which
are black boxes. The pad inputs have no gate area in the kit's LEF, so the
antenna checks of the router and of the sign-off do not judge them.
`make antenna-strict`, a stricter copy of the kit's KLayout antenna deck,
found 0 markers on the GDS of releases 1.0, 1.1 and 2.0.

Weaknesses that stay listed:

- The tree builder's result is not stable on this design. Trees with the
  same settings on two placements that differed only in register names gave
  3.160 and 3.696 ns of insertion, and 0.599 and 0.655 ns of skew with OCV,
  at slow. The kept tree meets both limits with 0.038 ns to spare on
  the skew with OCV; a later change of the placement may need another tree.
- The clock report counts insertion from the `clk` pad's input since
  release 2.0; the figure from the clock's edge at the port, with the
  constraints' model of the board's driver, is 3.747 ns at slow, over
  the 3.5 ns. Release 1.1's 3.140 ns was counted from the port, at the
  nominal capacitance.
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
- Three mutants survive the sign-off's mutant check, whose chip bench may
  not look inside the design. Only `make probe` sees the two of the SRAM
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
