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

The picture shows the routed layout of run r2_merge_fix: the six link buffers
in rows at the north-west, the bunch table at the north-east, the output FIFO
at the south-east, the logic in the channels and the east column, and the pad
ring.

## Status

The design is routed as a trial (clock trees, hold repair, global and detailed
route), not stitched for scan, and not signed off. Each figure names the run
that made it (records in [runs/](runs/)). The layout runs used the RTL of
commit 3a904dc; later commits changed only the form of RTL assertions, the
testbench and the documents.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow, 5% OCV, 0.3 ns setup uncertainty | sign-off setup slack +0.260 ns (func, slow), +0.334 ns (fast) | s1_routed_timing |
| scan shift | 20 MHz | sign-off setup slack +4.795 ns (shift, slow) | s1_routed_timing |
| hold | 0.05 ns uncertainty, slow and fast | sign-off hold slack +0.125 ns (fast), +0.365 ns (slow) | s1_routed_timing |
| clock insertion | at most 3.5 ns from the pad | 3.23 ns at slow (flow's clock report); sign-off latency 2.82 ns | r2_merge_fix, s1_routed_timing |
| clock skew | at most 0.6 ns over core flops and SRAM clock pins | 0.43 ns at slow (flow's clock report); sign-off skew 0.29 ns | r2_merge_fix, s1_routed_timing |
| hold buffers | under 8% of cell area | 1.69% | r2_merge_fix |
| merge rate | 100% | 100.0 (`FIGURE merge_rate_pct`) | bench run test=workload |
| output rate | 50 M frames/s | 50.00 (`FIGURE output_mevents_per_s`) | bench run test=workload |
| cells | about 32,000 (estimate) | 43,450 synthesized at `WINDOW_DEPTH` 16 | r2_merge_fix, first_synthesis |
| utilization | 52% | 50.6% routed (core sized for 52%) | r2_merge_fix |
| die | square, fixed at RTL freeze | 3.145 mm, core 2.419 mm (not frozen) | p5_read_fences |
| routing | no overflow, no violations | 0 overflow, 0 router violations | r2_merge_fix |
| IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

Closed: the RTL of every unit with unit benches, the Murphi models of the
merge and the window, the reference model, the chip's self-checking testbench
(seven runs, passing in sign-off), constraints for both modes, synthesis, the
floorplan with its pad ring, SRAM rows and grid, placement, and equivalence of
the synthesized and placed netlists with the RTL.

Open: scan stitching (sign-off's constrained check fails on the 10,064 open
scan data pins), GDS with seal ring and fill, power and IR drop, DRC and LVS,
gate-level simulation, the full sign-off run, and the outline, which is
frozen at RTL freeze. The sign-off mutant check passes with 26 of 30 and 17 of 20 caught; the six survivors are listed in runs/m1_mutants.rst. Every known
miss, and a deframer weakness found by reasoning, stands in
`signoff/pending`. The locked planned size of 64,000 cells is twice the
requirements' estimate of about 32,000; that is listed there too.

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
