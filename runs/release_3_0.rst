Release 3.0 of bivalve_roc
==========================

**Verdict: SIGNOFF PASS (29 checks), and all 11 of the project's own checks
passed; the release bars passed too (SIGNOFF PASS, 30 checks, record 17 of
17, 67 faults).** ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit be6794c (run release_3_0). The lock check was not applicable there,
since the clean checkout stood outside the project's folder with the locked
limits; ``make lock`` in the project passed it on the same sources.

Release 3.0 is release 2.1's function, with ECO 2's busy history merged into
the RTL, and four repairs of the RTL, stricter invariant assertions, hand-off
constraints that time the chip on their own and a ``clk`` high-time window
derived from the layout, on a new layout in the same outline. This record
gives the cause and fix of each repair, the clock tree change that the new
placement needed, and the runs.

Repairs
-------

Stale key in the high mark
   A level-1 node kept the last key it took as a candidate of the high mark
   until run arm or an empty tree. After both its links left, the key aged,
   and once more than 2^23 older than the others it compared as later than
   all of them in serial-number order: the high mark stuck there and every
   join was refused for half of every 512 orbits. A candidate is now dropped
   in any cycle in which it is not the latest (``rtl/merge_tree.sv``). A
   unit-bench run of the fix found the same fault in two more places: the
   root's last marker, also a candidate until a clear, and the root's own
   copy of it, against which it decides whether a bound has advanced, which
   stopped its markers for half the range while records alone left. The
   root's marker is now a candidate from its load until another is later,
   and a record that leaves after it retires it (``rtl/merge_node.sv``).
   Cases: ``merge_tree_tb`` stale level-1 key, stale marker and wrapped
   marker, each failing on the RTL before the fix (commit 323dc5b, or
   e0a5142 for the marker).

Trailing link that never rejoined
   An absent link joined only with an item after the high mark, and an
   absent link never blocks the tree, so a link whose front-end trails the
   others by a constant latency (12 frames or more in the failing runs) never
   caught up after an unlock. A hit now claims presence whatever its key; if
   the confirmation three cycles later finds it behind the high mark, it is
   dropped as late and the link stays present with the high mark as its join
   mark, which holds the tree until the link's items pass it
   (``rtl/link_buffer.sv``). A link that sends only markers behind the high
   mark stays absent, which the locked chip testbench requires ([S4]: a
   relocked link with stale idle markers must read absent). A first version
   made every locked link present at once and failed that case. The unit
   bench then found that the join mark, shown with the link's own number,
   lay before the high mark where the mark's link was higher, so that the
   root emitted a marker behind a record of the same time; the bound is now
   shown with link number 7 in that case. Cases: ``merge_tree_tb`` trailing
   link at lags of 0, 8, 12, 20 and 40 frames, the markers-only relock, and
   the join mark's link number; ``link_buffer_tb`` join-mark cases.

Orbit edge across a reset
   The orbit synchronizer and the detector's last level were cleared in
   reset, so an ``orbit`` level that was high when the reset ended reached
   the synchronizer's output two cycles after the release as an edge. The
   three flops now have no reset and follow ``orbit`` through it
   (``rtl/config_regs.sv``, ``rtl/sync_2ff.sv``). The other synchronized
   edge and toggle detectors (ring frame toggle, link clock monitor, relock
   request, link FIFO pointers) have their source cleared by the same reset,
   so they start equal and need no change. Case: ``config_tb`` orbit edges
   around a reset.

Table write at reset
   The bunch table SRAM's enable and write registers cleared
   asynchronously on the core reset, so a ``rst_n`` between a write's
   enable edge and the SRAM's edge changed the controls inside the macro's
   setup and hold window while the address stayed. They now clear on a clock
   edge (``rtl/bunch_window.sv``). No other SRAM's contents are kept through
   a reset. Case: ``bunch_window_tb`` reset inside a table write.

Assertions
   Every invariant assertion again fails on an unknown value. Only the
   cycles before the first reset are exempt. ``make assert-cases`` shows the
   difference on a copy whose link buffer fill count has no reset.

Hand-off constraints and the clk window
   The hand-off SDC of both modes is written with the branches on
   ``clock_tree_built`` resolved as behind the tree, and the hand-off check
   reads each copy on its own. ``make check-output-window`` times the output
   port at both ends of the ``clk`` high-time window, now 4.80 to 5.65 ns
   (Bivalve-ROC specification, section Output window).

Clock tree
----------

The first layout of the new RTL (trial r30, the flow of release 2.1) met
insertion but not the skew with OCV. Its routed tree at slow::

   clock_report: slow: insertion 3.367 ns from the clk pad's input (limit 3.5, met)
   clock_report: slow: skew 0.465 ns from 3.358 to 3.823 (limit 0.6, met)
   clock_report: slow: skew with OCV 0.660 ns, ... (limit 0.6, MISSED)

The latest sinks were the SRAM pin registers of link buffers 1 and 2, behind
four stages below the tree's tenth level: two stacked leaf buffers of drive
two, then two of drive four, about 0.25 ns each after routing. The tree
builder pads branches with weak cells where it balances them, and routing
slowed those branches by 0.12 ns beyond what the builder kept. Each tree
below was built from r30's placement and routed:

.. table:: Trees on r30's placement, slow corner after routing (ns)

   ======================================================  =========  =====  =============  ===========
   Tree                                                    Insertion  Skew   Skew with OCV  Setup, flow
   ======================================================  =========  =====  =============  ===========
   r30: settings of release 2.1                            3.367      0.465  0.660          0.238
   x4 to x16 cells only                                    3.426      0.435  0.610          0.027
   balanced for skew alone                                 3.609      0.458  0.674          0.080
   x4 to x16 cells, balanced for skew alone (kept)         3.486      0.417  0.577          0.077
   ======================================================  =========  =====  =============  ===========

A scripted change of the routed tree was also tried: every buffer and
inverter whose sinks all came later than the bound took the next drive.
It widened the spread from 0.488 to 0.640 ns in three rounds, since the
stronger inputs slowed the shared cells above, and was dropped.

The kept settings (``CLOCK_TREE_CELLS`` in ``flow/config.mk``) on the
placement of the final RTL (trial r31) gave 3.405 ns of insertion, 0.347 ns
of skew and 0.523 ns with OCV at slow, and the sign-off's setup slack
0.591, 0.519 and 0.246 ns at slow, typical and fast. The same layout showed
a hold buffer of drive one driving an SRAM data pin 400 um away with a
0.84 ns slew; the ECO stage now takes slew violators as well as overloads,
and gave it a drive of two.

Runs
----

``make signoff NUM_CORES=12 SYNTH_THREADS=8 FILL_THREADS=8 SIGNOFF_ARGS=--record`` at be6794c
   Ran on a fresh clone with an empty build folder, started 2026-12-26
   14:27 UTC and ended 16:01 UTC, beside a sign-off function run and model
   checks. The synthesized netlist, routed DEF and final GDS have sha256
   0dd54444fc660b54..., 8badf26a5eded98c... and 77632af20aad1dc0.... The
   ECO stage printed the same figures as trial r31 of the same sources with
   6 threads. The project's own checks::

      signoff-checks: summary
        build            passed after 421 s
        signoff          passed after 4893 s
        stage-reports    passed after 37 s
        utilization      passed after 2 s
        current-density  passed after 33 s
        pads             passed after 2 s
        scan-shift       passed after 75 s
        output-window    passed after 15 s
        output-window-case passed after 5 s
        xcheck           passed after 1 s
        handoff          passed after 29 s
      11 passed, 0 failed

   The command, less the lock check's line::

      N/A   frozen       the configuration freezes nothing
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  design       14 of 14 items passed, 2 s
      PASS  size         2 of 2 items passed, 10 s
      PASS  structure    7 of 7 items passed, 33 s
      PASS  placement    3 of 3 items passed, 41 s
      PASS  grid         11 of 11 items passed, 104 s
      PASS  antenna      1 of 1 items passed, 105 s
      PASS  crossings    9 of 9 items passed, 145 s
      PASS  parasitics   3 of 3 items passed, 176 s
      PASS  electrical   19 of 19 items passed, 176 s
      PASS  slack        42 of 42 items passed, 181 s
      PASS  corners      12 of 12 items passed, 181 s
      PASS  equiv        6 of 6 items passed, 1699 s
      PASS  bench        18 of 18 items passed, 2637 s
      PASS  routing      6 of 6 items passed, 2736 s
      PASS  drc          3 of 3 items passed, 3052 s
      PASS  lvs          27 of 27 items passed, 3445 s
      PASS  coverage     3 of 3 items passed, 3491 s
      PASS  clocks       31 of 31 items passed, 3567 s
      PASS  exceptions   3 of 3 items passed, 3567 s
      PASS  constrained  19 of 19 items passed, 3567 s
      PASS  sdc          29 of 29 items passed, 3567 s
      PASS  macros       21 of 21 items passed, 3623 s
      PASS  rtl          6 of 6 items passed, 3694 s
      PASS  gatesim      16 of 16 items passed, 4008 s
      PASS  mutants      2 of 2 items passed, 4108 s
      PASS  power        10 of 10 items passed, 4528 s
      PASS  ir           2 of 2 items passed, 4651 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       66 of 66 items passed, 233 s
      N/A   record       15 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS bivalve_roc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
      signoff-run: exit 0, verdict 'SIGNOFF PASS'

   Figures: power 66.645 mW on the workload at typical (goal 68.0 mW),
   setup slack 0.591, 0.519 and 0.246 ns at slow, typical and fast, hold
   slack 0.111 ns at fast, 36,108 synthesized cells, 56,223 placed, 53.3%
   utilization, IR drop 0.34%. The ECO stage::

      eco: before, 1 drivers over their load or slew limit at 1.12 times the capacitance
      eco: hold23463 from sg13g2_buf_1 to sg13g2_buf_2
      eco: after: worst setup 0.281 ns, worst hold 0.111 ns
      eco: changed: 2 nets routed again, +2 cells

   The clock report, slow corner::

      clock_report: slow: insertion 3.405 ns from the clk pad's input (limit 3.5, met), 3.575 ns with the late derate; 3.861 ns from the clock's edge at the port, the board's driver included
      clock_report: slow: skew 0.347 ns from 3.514 to 3.861 (limit 0.6, met)
      clock_report: slow: skew with OCV 0.523 ns, worst pair with pessimism removed at its last common pin (limit 0.6, met)

   The output port at the ends of the ``clk`` window::

      output_window: corner   end    high time    setup     hold
      output_window: slow     low        4.800    0.821    0.910
      output_window: slow     high       5.650    1.671    0.060
      output_window: fast     low        4.800    0.081    2.481
      output_window: fast     high       5.650    0.931    1.631
      checks-cases: output_window_layout failed as it must: output_window: FAIL fast low 4.650 ns: setup slack -0.069 ns at out_data[21] is negative

   The mutant check caught 26 of 30 mutants and 19 of 20 control mutants,
   with one more of each judged equivalent. Survivors: the read enables of
   the bunch table and of link buffer 3's SRAM (seen only by ``make
   probe``), bit 0 of a level-1 candidate's link stuck at 1 (a fault since
   release 2.0), a link FIFO pointer synchronizer's first stage without its
   reset (it follows its input through a reset while the core clock runs),
   and, in control, the link buffer's failed confirmation inverted in the
   bound's valid logic. That last one is caught by ``link_buffer_tb`` and is
   now a fault (``tests/cases/mutant_fault_link_buffer_confirm_late.patch``).

``signoff run signoff/bivalve_roc.toml --only faults -j 3`` at 2166037 (release_3_0_faults)
   After the survivor above became a fault::

      PASS  faults       67 of 67 items passed, 199 s

``python3 checks/antenna_strict.py`` on the release GDS
   ``antenna-strict: passed, 0 markers in 31 rule categories, 1677 s``.

``make model`` (Rumur 2025.02.02) at 376ee9a
   Both protocol models pass with the final rules (merge: 1,133,912 states
   in 225 s; window: 1,938,822 states in 69 s), and each of the seven
   failing variants fails with its own message (model record,
   ``model/README.rst``).

Trials
   r30 (the first layout of the new RTL with release 2.1's flow), tA to tD
   (trees on r30's placement) and r31 (the final RTL with the kept tree)
   are given above, section Clock tree. A trial that made every locked,
   absent link present at once failed the chip testbench's [S4] case and
   was replaced before any layout.

``make release NUM_CORES=8`` on the build of run release_3_0, at 4f84d9c (release_3_0_bars)
   The clone was moved to commit 4f84d9c, which changes no input of the
   layout's build since be6794c (``git diff --stat be6794c 4f84d9c`` over
   rtl, flow, constraints, tools, tb, design.json, signoff and checks lists
   the new fault in ``signoff/bivalve_roc.toml`` and ``tools/README.rst``).
   Started 16:03 UTC beside a CI run and ended 17:53 UTC. The command's
   checks, less the lock check's line::

      N/A   rebuilt      no [[rebuilt]] view is listed
      N/A   frozen       the configuration freezes nothing
      PASS  design       14 of 14 items passed, 2 s
      PASS  size         2 of 2 items passed, 9 s
      PASS  structure    7 of 7 items passed, 34 s
      PASS  placement    3 of 3 items passed, 41 s
      PASS  antenna      1 of 1 items passed, 94 s
      PASS  crossings    9 of 9 items passed, 142 s
      PASS  parasitics   3 of 3 items passed, 3511 s
      PASS  electrical   19 of 19 items passed, 3511 s
      PASS  slack        42 of 42 items passed, 3516 s
      PASS  corners      12 of 12 items passed, 3517 s
      PASS  lvs          27 of 27 items passed, 3524 s
      PASS  equiv        6 of 6 items passed, 4155 s
      PASS  bench        18 of 18 items passed, 5324 s
      PASS  coverage     3 of 3 items passed, 5475 s
      PASS  exceptions   3 of 3 items passed, 5477 s
      PASS  clocks       31 of 31 items passed, 5477 s
      PASS  constrained  19 of 19 items passed, 5477 s
      PASS  sdc          29 of 29 items passed, 5477 s
      PASS  grid         11 of 11 items passed, 5510 s
      PASS  routing      6 of 6 items passed, 5678 s
      PASS  power        10 of 10 items passed, 6050 s
      PASS  macros       21 of 21 items passed, 6056 s
      PASS  gatesim      16 of 16 items passed, 6092 s
      PASS  rtl          6 of 6 items passed, 6140 s
      PASS  ir           2 of 2 items passed, 6204 s
      PASS  drc          3 of 3 items passed, 6319 s
      PASS  mutants      2 of 2 items passed, 6342 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       67 of 67 items passed, 114 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS bivalve_roc: 30 passed; not applicable: lock, frozen, rebuilt, levels
      release: exit 0, verdict 'SIGNOFF PASS'

``.ci/run`` on a clean clone of 376ee9a with an empty HOME
   ``14 passed, 0 failed in 1845 s``, beside the release bars. The sign-off
   function groups left the same five mutant survivors as the run.

``.ci/run`` on a clean clone of 84b194c with an empty HOME
   ``14 passed, 0 failed in 1936 s`` on an otherwise idle machine.

Not run
   The ATPG; the kit's extra DRC rules.
