Release 1.0 of bivalve_roc
==========================

**Verdict: SIGNOFF PASS, with the release bars.** Release 1.0 is commit
25b269a. Its layout was built from a clean checkout and judged twice:
once by ``make signoff`` and once by the ``signoff`` command's release bars.
Both runs ended in SIGNOFF PASS, and nothing is open in ``signoff/pending``.

Runs
----

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record``
   Ran on a fresh clone of 25b269a with an empty build folder, started
   2026-12-24 21:24 UTC. It rebuilt synthesis, the layout, the ECO stage and
   the GDS in 605 s. It then ran the whole sign-off command (2,632 s),
   the project's own checks and the hand-off views. The run took 55.6
   minutes; it was slower than s6_signoff's 44 because the antenna deck
   below ran alongside it for part of that time. Every step passed::

      SIGNOFF PASS bivalve_roc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
      signoff-checks: summary
        build            passed after 605 s
        signoff          passed after 2632 s
        stage-reports    passed after 15 s
        utilization      passed after 2 s
        current-density  passed after 23 s
        pads             passed after 2 s
        scan-shift       passed after 40 s
        xcheck           passed after 0 s
        handoff          passed after 17 s
      9 passed, 0 failed

   The ``runs/signoff.csv`` that it wrote equals the committed one byte for
   byte. The synthesized netlist and the routed DEF are byte-identical to
   those of run s6_signoff, which was built at 2c7bdf9. Between that commit
   and 25b269a only the documents and run records changed. The GDS has the
   same size as s6_signoff's but not the same bytes: GDS records carry
   their write time.

``make release NUM_CORES=10``
   Ran from the project, at commit 25b269a, on the build of the run above,
   started 2026-12-24 22:20 UTC, and took 42.8 minutes. It runs
   ``signoff run signoff/bivalve_roc.toml -j 10 --release --out
   build/signoff/release``. The locked limits and the committed
   ``runs/signoff.csv`` applied::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      PASS  drc          3 of 3 items passed, 2564 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
              note: not counted: 1182 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
      PASS  mutants      2 of 2 items passed, 1979 s
              note: survivor 14 (all): rtl/sram_1024x32.sv:17: '~write' stuck at 1, in the logic of u_core.u_bunch_window.u_bunch_table.read_data
              note: survivor 24 (all): rtl/sram_1024x64.sv:13: '~write' stuck at 1 at pin A_REN of u_core.g_link[3].u_link_buffer.u_sram.u_macro
      SIGNOFF PASS bivalve_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
      release: exit 0, verdict 'SIGNOFF PASS'

   Frozen, rebuilt, levels and faults were not applicable. The
   configuration freezes nothing and lists no rebuilt view and no hardened
   block, and it lists no fault.

``make antenna-strict``
   Ran from commit 980d8d3 on the release GDS, alongside the release bars,
   in 22 minutes. It passed with 0 markers in 31 rule categories. It had
   already passed on the GDS of run s6_signoff, in 25 minutes.

``make handoff-cases`` and ``make eco-case``
   ``make handoff-cases`` ran from commit 980d8d3 on the release views; its
   scripts and bad copies equal those of 25b269a. The check rejected all 12
   bad copies, in 18 s. ``make eco-case`` ran in the release clone on its
   routed database. It raised the hold target and so forced a repair round:
   worst hold went from -0.062 to +0.049 ns against the raised target, in
   41 s. It passed.

Figures
-------

All figures are from the sign-off command on the release layout, unless the
row names a project script. They equal those of run s6_signoff.

.. table:: Worst slack in ns (sign-off's extraction, TNS 0 everywhere)

   =====  ========  =====  =====  ======
   Mode   Check     Slow   Typ    Fast
   =====  ========  =====  =====  ======
   func   setup     0.283  0.553  0.287
   func   hold      0.357  0.211  0.108
   shift  setup     4.814  8.440  10.322
   shift  hold      0.357  0.211  0.108
   =====  ========  =====  =====  ======

.. table:: The targets table

   ===================  ==============================================  ==============================================================
   Target               Specification                                   Release 1.0
   ===================  ==============================================  ==============================================================
   Core clock           100 MHz at slow, 5% OCV, 0.3 ns setup           setup slack +0.283 (slow), +0.553 (typ), +0.287 ns (fast)
                        uncertainty
   Scan shift           20 MHz                                          setup slack +4.814 ns (shift, slow)
   Hold                 0.05 ns uncertainty, slow and fast              +0.108 ns (func and shift, fast), +0.357 ns (slow)
   Clock insertion      at most 3.5 ns from the pad                     3.132 / 2.030 / 1.413 ns at slow / typ / fast; 3.288 /
                                                                        2.131 / 1.483 ns with the 5% late derate (clock report)
   Clock skew           at most 0.6 ns over core flops and SRAM         0.404 / 0.244 / 0.156 ns without derates; 0.548 / 0.338 /
                        clock pins                                      0.218 ns with OCV (clock report)
   Link ports           registers within 0.5 ns of their clock's mean   0.312 ns worst (link0_clk, slow)
   Clock-pin slew       at most 150 ps at typical                       138 ps
   Hold buffers         under 8% of cell area                           1.59% (stage reports)
   IR drop              3% per rail                                     0.488% (5.85 mV) VDD, 0.396% VSS
   Current density      DC limits of the technology LEF                 worst 0.315 of 1 mA/um, Metal1 (current-density check)
   Power                none set                                        80.9 mW on the workload, of which pads 29.2 mW
   DRC, LVS             clean, fill to density                          0 markers; LVS 27 items passed
   Routing              no overflow or violations, signals up to        0 router violations, routing check passed
                        Metal5, pads on TopMetal2
   Merge rate           100%                                            100.0
   Output rate          50 M frames/s                                   50.0
   Coverage             90% of lines and branches                       100% lines, 99.7% branches
   Mutants              26 of 30, 14 of 20 control                      28 of 30 (93.3%), 20 of 20 control
   Cells                about 32,000 (estimate)                         44,270 synthesized at WINDOW_DEPTH 16, 58,351 placed
   Utilization          52%                                             52.6% (utilization check)
   Die                  3114.72 um square, fixed at RTL freeze          9,701,481 um2
   ===================  ==============================================  ==============================================================

Hand-off views
--------------

``make handoff`` ran as the last step of ``make signoff`` and wrote the GDS,
LEF, Liberty per corner (each corner in a session of its own), netlists,
SPEF and SDC into ``build/handoff``. Its check passed. The views are not
committed; ``make handoff`` rebuilds them from a checkout.

Not run, or limited
-------------------

* The kit's extra DRC rules: left out (``extra_rules = false``), which the
  sign-off allows above 10,000 cells and noted again in the release run.
* DRC and LVS inside the SRAMs, pad cells, bond pads and corner cells: black
  boxes. The sign-off's DRC left out 1,182 markers where a bond pad meets
  its pad cell.
* The router's and the sign-off's antenna checks do not judge the pad
  inputs, whose LEF has no gate area; ``make antenna-strict`` stands in for
  them, as above.
* The sign-off's mutant check lets survivors 14 and 24 through: the SRAM
  read enables held high during a write. ``make probe`` catches both, but
  the sign-off's bench cannot look inside the design.
