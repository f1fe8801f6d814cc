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

![routed layout of release 3.0](doc/layout.png)

The picture shows the routed layout of release 3.0 (`make layout-picture`,
run release_3_0): the six link buffers in rows at the north-west, the bunch
table at the north-east, the output FIFO at the south-east, the logic in the
channels and the east column, and the pad ring.

## Status

**Release 3.0 is signed off at its targets, and nothing stays open.** From
a clean checkout of commit be6794c, `make signoff SIGNOFF_ARGS=--record` built the chip from its RTL to the GDS
in 421 s, and the `signoff` command ended in **SIGNOFF PASS** (29 checks).
All 11 of the project's own checks passed, the hand-off views among them
(run [release_3_0](runs/release_3_0.rst)). Every figure below comes from
that run. The faults check passed 67 of 67 at commit 2166037, which added the
control survivor of the run's mutant draw as a fault (run
release_3_0_faults), and `make release` then ran the release bars on that
build at commit 4f84d9c and ended in SIGNOFF PASS (30 checks, the figures
equal to the record, run release_3_0_bars).

Release 3.0 is release 2.1's function on a new layout in the same outline.
ECO 2's busy history (`STATUS` bits [29:24]) is now in the RTL, and four
faults of release 2.1 are repaired: a level-1 node whose links had left kept
a stale key in the merge tree's high mark and refused every join for half of
every 512 orbits, a link whose front-end trails the others never rejoined
after an unlock, `ORBIT_COUNT` counted an `orbit` level that was high when
the reset ended, and a reset between a table write's two edges could leave
the word undefined. The invariant assertions fail on an unknown value again,
the hand-off SDC time the chip as the sign-off did when read on their own,
and the `clk` high-time window (4.80 to 5.65 ns) comes from the layout's
output-port slack, checked at both ends. The unit benches that catch each
fault fail on release 2.1's RTL, and the run record gives cause and fix.
The first layout of the new RTL missed the skew with OCV (0.660 ns); the
clock tree is now built of x4 to x16 cells and balanced for skew alone
(0.523 ns).

How to build each release (a clone holds no tags, so name the commits):

- Release 3.0: the main line. `make signoff SIGNOFF_ARGS=--record` builds and
  signs it off; `make gds` builds the layout alone.
- Release 2.1: `git checkout 323dc5b`, then `make signoff`, which builds
  release 2.0 and ECO 2 on top of it and signs off both. ECO 2's scripts,
  patches and sign-off configuration stay in `eco/` and
  `signoff/bivalve_roc_eco2.toml` for that record and run only at that
  commit.
- Release 2.0: `git checkout 323dc5b`, then `make gds`.
- Release 1.1: `git checkout 2dd6a05`, then `make signoff`, which builds
  release 1.0 and ECO 1 on top of it.
- Release 1.0: `git checkout faec5d0`, then `make signoff SIGNOFF_ARGS=--record`
  or `make gds`.

At the commits of releases 1.0 and 1.1 the sign-off's lock check fails
beside the current locked limits, which hold release 1.1's chip testbench:
their `tb/` is release 1.0's, without the hysteresis cases.

| target | specification | release 3.0, measured | run |
|---|---|---|---|
| core clock | 100 MHz at slow, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.591 ns (func, slow), +0.519 ns (typ), +0.246 ns (fast), TNS 0 | release_3_0 |
| link clocks | 100 MHz ± 1% | every func path keeps more than 0.1 ns of setup slack at each corner (above) | release_3_0 |
| scan shift | 20 MHz | setup slack +4.376 ns (shift, slow) | release_3_0 |
| hold | 0.05 ns uncertainty, slow and fast | hold slack +0.111 ns (func, fast), +0.315 ns (slow); shift +0.111 ns (fast) | release_3_0 |
| `clk` high time | 4.80 to 5.65 ns (specification, Output window) | output port at both ends: setup +0.081 ns (fast, 4.80 ns), hold +0.060 ns (slow, 5.65 ns) with the flow's extraction | release_3_0 (`make check-output-window`) |
| power | at most 68.0 mW on the workload (goal of release 2.0) | 66.64 mW: clock tree 15.47, registers 16.52, logic 1.25, SRAMs 4.23, pads 29.19 | release_3_0 |
| clock insertion | at most 3.5 ns from the pad | 3.405 ns slow, 2.243 ns typ, 1.574 ns fast, from the `clk` pad's input (3.861 ns at slow from the clock's edge at the port) | release_3_0 (clock report) |
| clock skew | at most 0.6 ns over core flops and SRAM clock pins, gated or not | 0.347 ns slow, 0.258 ns typ, 0.207 ns fast without derates; 0.523 ns slow, 0.393 ns typ, 0.301 ns fast with OCV | release_3_0 (clock report) |
| link ports | registers within 0.5 ns of their clock's mean | 0.314 ns worst | release_3_0 |
| hold buffers | under 8% of cell area | 2.95% | release_3_0 (stage reports) |
| IR drop | 3% per rail | 0.34% (4.13 mV) | release_3_0 |
| current density | DC limits of the technology LEF | worst 0.281 of 1 mA/um (Metal1) | release_3_0 |
| DRC, LVS | clean, fill to density | 0 markers (check pass), LVS pass; `make antenna-strict` 0 markers | release_3_0 |
| routing | no overflow, no violations, signals up to Metal5, pads on TopMetal2 | 0 router violations, routing check pass | release_3_0 |
| merge rate | 100% | 100.0 (`FIGURE merge_rate_pct`) | release_3_0 (bench) |
| output rate | 50 M frames/s | 50.0 (`FIGURE output_mevents_per_s`) | release_3_0 (bench) |
| coverage | 90% of lines and branches | 100% lines, 99.7% branches | release_3_0 |
| mutants | 26 of 30, 14 of 20 control | 86.7% overall (26 of 30), 95% of control (19 of 20); the control survivor is now a fault, caught | release_3_0 |
| cells | about 32,000 (estimate) | 36,108 synthesized by the sign-off's count at `WINDOW_DEPTH` 16, 56,223 placed | release_3_0 |
| utilization | 52% | 53.3% routed | release_3_0 |
| die | 3114.72 um square, fixed at RTL freeze | core 2388.96 um, die 3114.72 um (9,701,481 um2) | release_3_0 |

The cell count is the requirements' estimate. At `WINDOW_DEPTH` 16, the
smallest depth they accept, the design synthesizes to 36,140 cells and
10,484 registers (35,303 in release 2.0 and 44,613 in release 1.1, whose
registers with an enable each had a multiplexer where release 2.0 has a clock
gate); the specification breaks the planned size down by unit.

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
without OCV, hold-buffer share, the output port at both ends of the `clk`
high-time window, and a stricter antenna deck on the whole GDS), each seen to
fail on a bad input. Release 1.1 added the busy hysteresis as a functional
ECO, release 2.0 the clock gates and the power plan, and release 2.1 the busy
history as a metal-only ECO (findings E1 to E10, P1 to P10 and H1 to H7 in
[doc/design_review.rst](doc/design_review.rst)). Release 3.0 adds: the busy
history in the RTL, with its chip bench cases as a patch on a copy of the
locked bench (`make busy-seen-tests`) and its 12 mutants as faults; the four
repairs above with their unit-bench cases; `make assert-cases`; the
hand-off SDC generator and its check; `make check-output-window`; the slew
violators in the ECO stage; the protocol models and the reference model
under the final join and high-mark rules (`make model` with Rumur); and the
gating proof's reference brought to today's function by a patch.

Open: nothing of release 3.0. `tb/pending` is empty. Checks left out or
limited are listed in [doc/integration.rst](doc/integration.rst), section
Checks not run: the kit's extra DRC rules, DRC and LVS inside the SRAMs and
pad cells, which are black boxes, and an ATPG run. The pad inputs have no
gate area in the kit's LEF, so the antenna checks of the router and of the
sign-off do not judge them. `make antenna-strict`, a stricter copy of the
kit's KLayout antenna deck, found 0 markers on the GDS of every release,
release 3.0's in 1,677 s.

Weaknesses that stay listed:

- The tree builder's result is not stable on this design. On the first
  placement of release 3.0's RTL four settings gave 0.577 to 0.674 ns of
  skew with OCV at slow (run record release_3_0, section Clock tree); the
  kept settings give 0.523 ns on the final placement, 0.077 ns inside the
  limit, and a later change of the placement may need another tree. A
  scripted speed-up of the late branches on the routed tree made the spread
  wider and was dropped.
- The clock report counts insertion from the `clk` pad's input; from the
  clock's edge at the port, through the constraints' model of the board's
  driver, it is 3.861 ns at slow, over the 3.5 ns.
- The sign-off and the flow's extraction read the output port differently,
  by 35 ps in setup at fast and 0.25 ns in hold at slow. The `clk` window
  takes the smaller figure at each end, and its check times the port with
  the flow's extraction only, since the sign-off times a 50% `clk`.
- A reset whose assertion reaches the bunch window within the setup and hold
  window of the edge that takes a table write can still leave that write's
  controls unresolved until the next edge (Bivalve-ROC specification,
  section Bunch window). The unit bench places the reset 1 to 9 ns after
  that edge and cannot show the window in a zero-delay simulation, and it
  runs without hits in flight.
- An `orbit` edge in the last two core cycles of a reset may count, since
  the synchronizer carries it past the release.
- A returning link whose first hit lies behind the high mark holds the
  merge at its join mark until its items pass it, as a present link with the
  same lag does. A front-end that sends hits with times that never advance
  stops the merge in the same way. The other links' buffers hold about 1024
  hits each through the wait.
- The chip testbench in `tb/` is locked and cannot take the busy history
  cases, so they stay a patch that `make busy-seen-tests` applies to a copy;
  the four repairs are covered by unit benches, not by the chip bench.
  `make assert-cases` relies on the simulator naming the file and line of a
  failed assertion, and fails rather than passes if it stops doing so.
- The protocol models do not wrap time, so the ageing that the high mark's
  rules prevent is checked only by the merge tree's unit bench and the
  reference model's tests. The merge model's search takes 225 s of its
  300 s limit.
- The gating proof's reference is release 1.1's ungated RTL with a patch
  that ports every later function change; a function change of the RTL
  fails `make equiv-gating` until the patch follows it.
- CI takes about 32 minutes, above the 20 it aims at (1,936 s at 84b194c
  on an otherwise idle machine, 14 steps). The sign-off's chip bench takes most
  of it, one large C++ unit's compile that no thread option of the command
  splits; the other checks of a landing run beside it at a lower priority.
- Four mutants survive the sign-off's mutant check on release 3.0's draw,
  whose chip bench may not look inside the design: the read enables of the
  bunch table and of link buffer 3's SRAM, which only `make probe` sees;
  bit 0 of a level-1 candidate's link stuck at 1, which the merge tree's
  unit bench and its fault catch; and the first stage of a link FIFO
  pointer synchronizer without its reset, which follows its input through
  a reset while the core clock runs, as the specification requires. The
  control survivor, the link buffer's failed confirmation inverted in the
  bound's valid logic, is caught by the link buffer's unit bench and is a
  fault of the configuration.
- The gate copies cost about 5 mW of clock tree power (9.53 mW on the
  first gated layout without them).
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
- The probe's run-arm case forces the port's input rather than writing the
  ring.
- The hysteresis cases of the chip testbench check `busy` after the fill
  settles and fill one link; the unit bench `busy_links_tb` checks the OR of
  three links, but copies roc_core's threshold selection and reads the fill
  from inside the buffers.
- The chip bench's busy history cases cannot place a busy cycle exactly:
  the single-cycle case retries until the busy pin shows a one-cycle pulse,
  and `STATUS` is read in the first ring frame after core reset. The
  settings bench covers both cycle-exact cases.
- No ATPG ran on any release.
- The placement was not re-planned for release 2.0 or 3.0; the south-west
  of the core stays nearly empty while the link buffers' logic crowds under
  the SRAM stack (`doc/wire_density.png`, of release 2.0).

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
| `make equiv-gating` | the gated synthesized netlist proved equal, register by register, to the ungated RTL of commit 4398770 brought to today's function by `tests/cases/gating_reference_function.patch` |
| `make gating-tests` | the unit benches that see a gated register lose an update (the sign-off's faults run it on each mutant of a gate's enable) |
| `make wire-map`, `make power-by-unit`, `make wire-power` | the wire density map of the placed layout (`doc/wire_density.png`), the power of the last sign-off run by unit and group, and its wires' switching power by driver group |
| `make hysteresis-tests` | the chip bench's hysteresis cases and the settings benches (the sign-off's faults run it on each mutant of the hysteresis lines) |
| `make busy-seen-tests` | the chip bench's busy history cases, a patch applied to a copy of the locked bench, and the settings and bunch window benches (the sign-off's faults run it on each mutant of the busy history lines) |
| `make assert-cases` | the RTL's assertions seen to fail on an unknown value, on a copy whose link buffer fill count has no reset |
| `make check-output-window`, `make output-window-case` | the output port timed at both ends of the `clk` high-time window at every corner; the same at a low end 0.15 ns too low, which must fail |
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
