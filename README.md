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

![routed layout of release 1.1](doc/layout_eco1.png)

The picture shows the routed layout of release 1.1 (run release_1_1, commit
2dd6a05): the six link buffers in rows at the north-west, the bunch table
at the north-east, the output FIFO at the south-east, the logic in the
channels and the east column, and the pad ring.

## Status

**Release 1.1 is the last signed-off release** (commit 2dd6a05, run
[release_1_1](runs/release_1_1.rst)). It is release 1.0 with ECO 1, which
adds the hysteresis of `busy` and the register `BUSY_HYSTERESIS` at 0x406
([doc/eco1.rst](doc/eco1.rst)); [runs/eco1_busy_hysteresis.rst](runs/eco1_busy_hysteresis.rst)
records the ECO. The figures in the table below are release 1.1's, from run
release_1_1 at commit be96fb7.

**The main line now builds release 2.0, which is not signed off yet.** ECO 1
is merged into the RTL, the chip testbench, the reference models and the
unit benches, so `make` builds the busy hysteresis from the RTL on a new
layout. Release 2.0 recovers power on that new base layout (specification,
section Power). Until it passes, the items that stand open are rows of
`tb/pending`.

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

| target | specification | release 1.1, measured (commit be96fb7) | run |
|---|---|---|---|
| core clock | 100 MHz at slow, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.269 ns (func, slow), +0.558 ns (typ), +0.290 ns (fast), TNS 0 (release 1.0: +0.283 ns at slow) | release_1_1 |
| scan shift | 20 MHz | setup slack +4.798 ns (shift, slow) | release_1_1 |
| hold | 0.05 ns uncertainty, slow and fast | hold slack +0.108 ns (func, fast), +0.357 ns (slow); shift +0.108 ns (fast) | release_1_1 |
| clock insertion | at most 3.5 ns from the pad | 3.140 ns slow, 2.035 ns typ, 1.416 ns fast | release_1_1 (clock report) |
| clock skew | at most 0.6 ns over core flops and SRAM clock pins | 0.406 ns slow, 0.246 ns typ, 0.157 ns fast without derates; 0.551 ns slow, 0.340 ns typ, 0.219 ns fast with OCV | release_1_1 (clock report) |
| link ports | registers within 0.5 ns of their clock's mean | 0.312 ns worst | release_1_1 |
| hold buffers | under 8% of cell area | 1.59% | release_1_1 (stage reports) |
| IR drop | 3% per rail | 0.49% (5.9 mV) | release_1_1 |
| current density | DC limits of the technology LEF | worst 0.316 of 1 mA/um (Metal1) | release_1_1 |
| power | none set | 80.9 mW on the workload (pads 29.2 mW) | release_1_1 |
| DRC, LVS | clean, fill to density | 0 markers (check pass), LVS pass | release_1_1 |
| routing | no overflow, no violations, signals up to Metal5, pads on TopMetal2 | 0 router violations, routing check pass | release_1_1 |
| merge rate | 100% | 100.0 (`FIGURE merge_rate_pct`) | release_1_1 (bench) |
| output rate | 50 M frames/s | 50.0 (`FIGURE output_mevents_per_s`) | release_1_1 (bench) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | release_1_1 |
| mutants | 26 of 30, 14 of 20 control; every mutant of the ECO's new lines | 93.3% overall, 100% of control; 12 of 12 new-line mutants caught (faults) | release_1_1 |
| ECO frozen items | ports, pins, pin order, outline, placement and clock tree of release 1.0, exceptions named | frozen check pass: 690 removed cells and 14 new clock-tree cells excepted | release_1_1 |
| ECO size (goals) | at most 1,700 cells added, 1,200 removed, 50 resized, 0 moved, 4,000 nets rerouted | 1,136 added, 690 removed, 0 resized, 0 moved, 3,304 nets rerouted | release_1_1 |
| ECO equivalence | ECO netlist equal to the patched RTL | proved (`make eco1-equiv`, and the sign-off's equiv and rtl checks) | release_1_1 |
| cells | about 32,000 (estimate) | 44,581 synthesized (44,270 in release 1.0) at `WINDOW_DEPTH` 16, 58,797 placed | release_1_1 |
| utilization | 52% | 52.7% routed | release_1_1 |
| die | 3114.72 um square, fixed at RTL freeze | core 2388.96 um, die 3114.72 um (9,701,481 um2) | release_1_1 |

The cell count is the requirements' estimate. At `WINDOW_DEPTH` 16, the
smallest depth they accept, the design synthesizes to about 44,300 cells in
release 1.0 and 44,613 with ECO 1; the specification breaks the planned size
down by unit.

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
GDS), each seen to fail on a bad input. For release 1.1: the specification
of the change and its review (findings E1 to E10 in
[doc/design_review.rst](doc/design_review.rst)), the RTL and test patch,
the functional ECO stage with its own sign-off configuration, the ECO
netlist proved equal to the patched RTL, twelve mutants of the new lines
caught, and the hand-off views written from the ECO layout. The hand-off
SPEF's capacitance was traced against the sign-off's extraction and now
reads a median 4.1% above it (was 8.7%), with the cause in
[doc/integration.rst](doc/integration.rst), section Hand-off views.

Open: release 2.0's power recovery (specification, section Power). The
project's list of open items is `tb/pending`, which holds the row `*` while
that work stands open; at release 1.1 the list was empty and the release
bars left nothing open. Checks left out or limited are listed in
[doc/integration.rst](doc/integration.rst), section Checks not run: the
kit's extra DRC rules, and DRC and LVS inside the SRAMs and pad cells, which
are black boxes. The pad inputs have no gate area in the kit's LEF, so the
antenna checks of the router and of the sign-off do not judge them.
`make antenna-strict`, a stricter copy of the kit's KLayout antenna deck,
found 0 markers on the GDS of both releases.

Weaknesses that stay listed:

- Three or more bad headers at the true position within 8 rounds can still
  let a payload group that imitates a header win the deframer's hunt
  (Bivalve-ROC specification, section Link receiver).
- The two mutants of the SRAM read enables survive the sign-off's mutant
  check. Its bench may not look inside the design, and only `make probe`
  sees them.
- The probe's run-arm case forces the port's input rather than writing the
  ring.
- The hysteresis cases check `busy` after the fill settles, because the
  cycle in which the fill changes cannot be seen at the ports; the two-cycle
  bound is checked for register writes only. Only one link fills in them.
- The release flow's own extracted timing (stage reports, timing ECO stage)
  uses the via resistances of the layout database, a tenth of the
  technology's, and the router's current extraction engine. Its setup slack
  is therefore optimistic. ECO 1's stage and the hand-off views use the
  technology's via resistances and the engine that matches the sign-off's
  coupling; the remaining 4% of capacitance is via and patch metal that the
  router's extractor counts and the sign-off's does not.
- The south-west of the core stays nearly empty, while the link buffers'
  logic crowds under the SRAM stack. The worst setup path of release 1.1
  (+0.269 ns at slow) runs from the settings to a link's busy flop through the new
  release mark.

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
