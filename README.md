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

![routed layout](doc/layout.png)

The picture shows the routed layout of release 1.0 (run s6_signoff, whose
layout the release build reproduced): the six link buffers
in rows at the north-west, the bunch table at the north-east, the output FIFO
at the south-east, the logic in the channels and the east column, and the pad
ring.

## Status

**Release 1.0 is signed off.** It is the commit that adds
[runs/release_1_0.rst](runs/release_1_0.rst). From a clean checkout of
commit f06f094, which differs from it only in this README, doc/ and runs/,
`make signoff SIGNOFF_ARGS=--record` rebuilt every result to the GDS. It
ran the `signoff` command, the project's own checks and the hand-off views,
and ended in **SIGNOFF PASS** with all 9 steps passing. `make release`, the
`signoff` command with the release bars, ran at commit 1a35cd4 on a build
whose synthesized netlist and routed DEF are byte-identical to f06f094's.
Between those two commits only the hand-off extraction and its check
changed. The release run also ended in **SIGNOFF PASS**: 30 checks passed,
with frozen, rebuilt, levels and faults not applicable. The locked limits
and the committed `runs/signoff.csv` both passed. These runs form run
release_1_0, and every figure below comes from it. The figures equal those
of run s6_signoff, whose netlist and routed DEF the release builds
reproduced byte for byte.

The RTL was frozen at dbe905b. It changed once after freeze, in the
deframer's lock rule, for a reason the specification gives. The outline is
the frozen one. The sign-off ran with `[decks] extra_rules = false`, which
it allows for a design of over 10,000 cells, as at a release.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.283 ns (func, slow), +0.553 ns (typ), +0.287 ns (fast), TNS 0 | release_1_0 |
| scan shift | 20 MHz | setup slack +4.814 ns (shift, slow) | release_1_0 |
| hold | 0.05 ns uncertainty, slow and fast | hold slack +0.108 ns (func, fast), +0.357 ns (slow); shift +0.108 ns (fast) | release_1_0 |
| clock insertion | at most 3.5 ns from the pad | 3.132 ns slow, 2.030 ns typ, 1.413 ns fast | release_1_0 (clock report) |
| clock skew | at most 0.6 ns over core flops and SRAM clock pins | 0.404 ns slow, 0.244 ns typ, 0.156 ns fast without derates; 0.548 ns slow, 0.338 ns typ, 0.218 ns fast with OCV | release_1_0 (clock report) |
| link ports | registers within 0.5 ns of their clock's mean | 0.312 ns worst | release_1_0 |
| hold buffers | under 8% of cell area | 1.59% | release_1_0 (stage reports) |
| IR drop | 3% per rail | 0.49% (5.9 mV) | release_1_0 |
| current density | DC limits of the technology LEF | worst 0.315 of 1 mA/um (Metal1) | release_1_0 |
| power | none set | 80.9 mW on the workload (pads 29.2 mW) | release_1_0 |
| DRC, LVS | clean, fill to density | 0 markers (check pass), LVS pass | release_1_0 |
| routing | no overflow, no violations, signals up to Metal5, pads on TopMetal2 | 0 router violations, routing check pass | release_1_0 |
| merge rate | 100% | 100.0 (`FIGURE merge_rate_pct`) | release_1_0 (bench) |
| output rate | 50 M frames/s | 50.0 (`FIGURE output_mevents_per_s`) | release_1_0 (bench) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | release_1_0 |
| mutants | 26 of 30, 14 of 20 control | 93.3% overall, 100% of control | release_1_0 |
| cells | about 32,000 (estimate) | 44,270 synthesized at `WINDOW_DEPTH` 16, 58,351 placed | release_1_0 |
| utilization | 52% | 52.6% routed | release_1_0 |
| die | 3114.72 um square, fixed at RTL freeze | core 2388.96 um, die 3114.72 um (9,701,481 um2) | release_1_0 |

The cell count is the requirements' estimate. At `WINDOW_DEPTH` 16, the
smallest depth they accept, the design synthesizes to about 44,300 cells; the
specification breaks the planned size down by unit.

Closed: the RTL with unit benches, the Murphi models, the reference model,
the chip's self-checking testbench and its probes of the output port and the
SRAM controls, gate-level runs on the synthesized and final netlists,
constraints for both modes, synthesis, six scan chains stitched by location
with lockup latches, the floorplan, pad ring, SRAM rows and grid, the clock
trees with the lane capture flops clocked near their pads, reset and
`scan_en` trees built from the placement, routing, the ECO stage on the
routed database, the GDS with seal ring and fill, the hand-off views with
their check, and the project's own checks (utilization, current density, pad
list and bonding diagram, scan shift, four-state reset, clock report with and
without OCV, hold-buffer share, and a stricter antenna deck on the whole
GDS), each seen to fail on a bad input. The design review's findings and the
closure items C1 to C6 are covered as
[doc/design_review.rst](doc/design_review.rst) lists.

Open: nothing is in `signoff/pending`, and the release bars left nothing
open. Checks left out or limited are listed in
[doc/integration.rst](doc/integration.rst), section Checks not run: the
kit's extra DRC rules, and DRC and LVS inside the SRAMs and pad cells, which
are black boxes. The pad inputs have no gate area in the kit's LEF, so the
antenna checks of the router and of the sign-off do not judge them.
`make antenna-strict`, a stricter copy of the kit's KLayout antenna deck
run over the whole release GDS, found 0 markers there.

Weaknesses that stay listed:

- Three or more bad headers at the true position within 8 rounds can still
  let a payload group that imitates a header win the deframer's hunt
  (Bivalve-ROC specification, section Link receiver).
- The two mutants of the SRAM read enables survive the sign-off's mutant
  check. Its bench may not look inside the design, and only `make probe`
  sees them.
- The probe's run-arm case forces the port's input rather than writing the
  ring.
- The flow's own extracted timing (stage reports, ECO stage) uses the via
  resistances of the layout database, a tenth of the technology's. Its
  setup slack is therefore optimistic and its hold slack pessimistic; only
  the sign-off's extraction judges the chip. The
  hand-off extraction resets them from the technology LEF. Its net
  capacitance still reads a median 8.7% above the sign-off's, a difference
  between the two extractors that was not traced.
- The south-west of the core stays nearly empty, while the link buffers'
  logic crowds under the SRAM stack. The worst setup paths (+0.283 ns at
  slow) run there.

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
| `make signoff SIGNOFF_ARGS=--record` | from a clean checkout: everything to the GDS, the `signoff` command (writing `runs/signoff.csv`), the project's own checks and the hand-off views |
| `make release` | the `signoff` command with the release bars, after `make signoff` |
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
