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

The picture shows the routed layout of run s4_signoff: the six link buffers
in rows at the north-west, the bunch table at the north-east, the output FIFO
at the south-east, the logic in the channels and the east column, and the pad
ring.

## Status

The RTL is frozen at commit dbe905b, with the outline (core 2388.96 um, die
3114.72 um, both square). The full sign-off of the layout built at commit
5031fcb (run s4_signoff) ends in **SIGNOFF OPEN, not signed off**: 28 checks
pass, DRC and LVS among them, and one item stays open. The routing check
counts the 66 signal ports, which are the TopMetal2 bond pads, against the
locked top signal layer of Metal5. The requirements give signals both top
metals on a wire-bonded chip, so the item stands in `signoff/pending` as a
limit that misstates them. No signal wire runs above Metal5. Each figure
names its run (records in [runs/](runs/)).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.241 ns (func, slow), +0.247 ns (fast), TNS 0 | s4_signoff |
| scan shift | 20 MHz | setup slack +4.996 ns (shift, slow) | s4_signoff |
| hold | 0.05 ns uncertainty, slow and fast | hold slack +0.118 ns (fast), +0.372 ns (slow), both modes | s4_signoff |
| clock insertion | at most 3.5 ns from the pad | 3.035 ns slow, 1.974 ns typ, 1.389 ns fast | s4_signoff (clock report) |
| clock skew | at most 0.6 ns over core flops and SRAM clock pins | 0.400 ns slow, 0.267 ns typ, 0.202 ns fast | s4_signoff (clock report) |
| hold buffers | under 8% of cell area | 1.99% | s4_signoff |
| IR drop | 3% per rail | 0.47% (5.6 mV) | s4_signoff |
| current density | DC limits of the technology LEF | worst 0.333 of 1 mA/um (Metal1) | s4_signoff |
| power | none set | 77.1 mW on the workload (pads 29.2 mW) | s4_signoff |
| DRC, LVS | clean, fill to density | 0 markers, LVS passed | s4_signoff |
| routing | no overflow, no violations | 0 overflow, 0 router violations | s4_signoff |
| merge rate | 100% | 100.0 (`FIGURE merge_rate_pct`) | bench run test=workload |
| output rate | 50 M frames/s | 50.00 (`FIGURE output_mevents_per_s`) | bench run test=workload |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | s4_signoff |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | s4_signoff |
| cells | about 32,000 (estimate) | 43,447 synthesized at `WINDOW_DEPTH` 16, 56,236 placed | s4_signoff |
| utilization | 52% | 51.5% routed | s4_signoff |
| die | square, fixed at RTL freeze | core 2388.96 um, die 3114.72 um | s4_signoff |

Closed: the RTL with unit benches, the Murphi models, the reference model,
the chip's self-checking testbench, gate-level runs on the synthesized and
final netlists, constraints for both modes, synthesis, six scan chains
stitched by location with lockup latches, the floorplan, pad ring, SRAM rows
and grid, clock trees, routing, the GDS with seal ring and fill, the
hand-off views, and the project's own checks (utilization, current density,
pad list and bonding diagram, scan shift, four-state reset, clock report and
hold-buffer share), each seen to fail on a bad input.

Open, all in `signoff/pending`: the top-layer item above; a
deframer weakness found by reasoning; and idle cycles between frames that
different inputs released, which the bench does not judge. Also not done:
`make signoff` was not run from a clean checkout in one piece (its steps
were run one by one on this checkout), the kit's extra DRC rules were left
out, as at a release of this size, and the reset and `scan_en` nets are
buffered as long chains (recovery still meets timing, and the scan enable
is static in both modes). The two remaining mutant survivors are SRAM read
enables that no output can see (runs/m2_mutants.rst).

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
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC in `build/handoff`, then `make check-handoff` |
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
