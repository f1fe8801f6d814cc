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

![placed layout](doc/placed.png)

The picture shows the placed layout of run p5_read_fences: the six link
buffers in rows, the bunch table at the north-east, the output FIFO at the
south-east, and the pad ring.

## Status

The design is placed, not routed, and it is not signed off. Figures come from
commit `COMMIT` unless a row names a run.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz, slow corner, 5% OCV, 0.3 ns setup uncertainty | placed setup WNS +0.497 ns, TNS 0 (func, ideal clocks) | p5_read_fences |
| scan shift | 20 MHz | placed setup WNS -8.817 ns on `out_clk` only, before the clock tree | p5_read_fences |
| hold | 0.05 ns uncertainty, slow and fast | -0.680 ns at SRAM inputs before the tree; repaired only behind the tree | p5_read_fences |
| merge rate | 100% | 100.0% (`FIGURE merge_rate_pct`) | bench run test=workload |
| output rate | 50 M frames/s | 50.00 (`FIGURE output_mevents_per_s`) | bench run test=workload |
| cells | about 32,000 (estimate) | 43,517 synthesized at `WINDOW_DEPTH` 16 | first_synthesis |
| utilization | 52% | 49.2% placed (core sized for 52% after the tree and repair) | p5_read_fences |
| die | square, fixed at RTL freeze | 3.145 mm, core 2.419 mm (not frozen) | p5_read_fences |
| clock insertion and skew | 3.5 ns, 0.6 ns | not built | |
| IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

Closed: the RTL of every unit with unit benches, the chip's self-checking
testbench, constraints for both modes, synthesis, the floorplan with its pad
ring, SRAM rows and grid, placement with setup met at the slow corner, and
equivalence of the synthesized and placed netlists with the RTL.

Open: scan stitching, the clock trees, hold repair, routing, GDS with seal ring
and fill, the full sign-off, and the outline, which is frozen at RTL freeze.
Every miss of the sign-off stands in `signoff/pending`.

## Use

You need the machine's tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 kit under `$PDK_ROOT`, Verilator,
KLayout and Python 3. The synthesis, layout, simulation and equivalence tools
and their versions are listed in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make test` | every check of a landing (the CI runs it) |
| `make unit` | unit benches of the RTL units |
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan, placement with its checks |
| `make equiv` | equivalence of the synthesized and placed netlists with the RTL |
| `make signoff-function` | sign-off of the RTL, bench and mutants |
| `make model` | the Murphi models of the merge and the window (outside CI) |

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and access outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/floorplan.rst](doc/floorplan.rst): floorplan sizes and places
- [runs/](runs/): the run table and a record of each run that decided something
