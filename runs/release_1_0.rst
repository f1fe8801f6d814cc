Release 1.0 of bivalve_roc
==========================

**Verdict: SIGNOFF PASS, with the release bars.** Release 1.0 is the commit
that adds this record. ``make signoff`` ran from a clean checkout of commit
f06f094, which differs from that commit only in the README, doc/ and runs/.
It ended in SIGNOFF PASS with all 9 steps passing. The release bars ran at
commit 1a35cd4, on a build whose synthesized netlist and routed DEF are
byte-identical to those of f06f094. Between those two commits only the
hand-off extraction, its check and its bad copies changed, and the sign-off
command reads none of them. The release bars ended in SIGNOFF PASS too.
Nothing is open in ``signoff/pending``.

Runs
----

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` at f06f094
   Ran on a fresh clone of f06f094 with an empty build folder, started
   2026-12-25 00:12 UTC. It rebuilt synthesis, the layout, the ECO stage and
   the GDS in 488 s, then ran the whole sign-off command (2,454 s), the
   project's own checks and the hand-off views. It took 50.6 minutes in all,
   sharing the machine with the release run below. Every step passed::

      SIGNOFF PASS bivalve_roc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
      signoff-checks: summary
        build            passed after 488 s
        signoff          passed after 2454 s
        stage-reports    passed after 15 s
        utilization      passed after 1 s
        current-density  passed after 21 s
        pads             passed after 2 s
        scan-shift       passed after 33 s
        xcheck           passed after 0 s
        handoff          passed after 23 s
      9 passed, 0 failed

   The ``runs/signoff.csv`` that it wrote equals the committed one byte for
   byte. Its synthesized netlist and routed DEF are byte-identical to those
   of the 1a35cd4 build that the release bars judged, and to those of run
   s6_signoff. A scratch session ran KLayout's LayoutDiff, which is not a
   committed check. It found the GDS equal in cells and shapes to that of
   the 1a35cd4 build. The hand-off check passed. The slow session set the
   seven cut layers' resistance from the technology LEF (Via1 to Via4 from
   2.0 to 20 ohm). Each corner's session read only its own libraries and
   SPEF, and the slow and fast SPEF carry 1.12 and 0.88 times the typical
   capacitance on all 58,807 nets.

``make release NUM_CORES=10`` at 1a35cd4
   Ran from the project at 1a35cd4 on the build of that commit's clean
   ``make signoff`` (see Earlier passes), started 2026-12-25 00:08 UTC. It
   took 43.4 minutes. It runs ``signoff run signoff/bivalve_roc.toml -j 10
   --release --out build/signoff/release``, and the locked limits and the
   committed ``runs/signoff.csv`` applied::

      PASS  lock         2 of 2 items passed, 0 s
      PASS  drc          3 of 3 items passed, 2040 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
              note: not counted: 1182 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
      PASS  mutants      2 of 2 items passed, 2244 s
              note: survivor 14 (all): rtl/sram_1024x32.sv:17: '~write' stuck at 1, in the logic of u_core.u_bunch_window.u_bunch_table.read_data
              note: survivor 24 (all): rtl/sram_1024x64.sv:13: '~write' stuck at 1 at pin A_REN of u_core.g_link[3].u_link_buffer.u_sram.u_macro
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS bivalve_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
      release: exit 0, verdict 'SIGNOFF PASS'

   Frozen, rebuilt, levels and faults were not applicable: the
   configuration freezes nothing, lists no rebuilt view, no hardened block
   and no fault. While it ran, the project's working tree moved to
   f06f094. That commit changed only ``flow/handoff.tcl``,
   ``checks/handoff_views.py``, the hand-off part of ``checks/checks.mk``
   and a bad copy in ``tests/cases/``, and the sign-off command reads none
   of these.

``make antenna-strict``
   Ran from the project's working tree at 1a35cd4 on the GDS of the
   1a35cd4 build, started 2026-12-24 23:29 UTC, alongside that build's
   ``make signoff``. It passed with 0 markers in 31 rule categories, in 23
   minutes. It had passed before on the GDS of s6_signoff and of 25b269a.

``make handoff-cases`` and ``make eco-case``
   Both ran in the f06f094 clone. ``make handoff-cases`` rejected all 15
   bad copies of its views, in 24 s. ``make eco-case`` ran on the clone's
   routed database. The raised hold target forced a repair round, and worst
   hold went from -0.062 to +0.049 ns against that target. It passed.

Earlier passes
--------------

Two earlier clean passes built the same layout. Each change between them
touched only the hand-off views.

25b269a
   ``make signoff`` from a fresh clone started 2026-12-24 21:24 UTC. It
   passed all 9 steps in 55.6 minutes: the build took 605 s and the
   sign-off command 2,632 s, and the run shared the machine with the antenna
   deck. ``make release`` on that build then passed in 42.8 minutes: 30
   checks passed, and frozen, rebuilt, levels and faults were not
   applicable. ``make antenna-strict`` passed on its GDS with 0 markers, in
   22 minutes. ``make handoff-cases`` rejected all 12 bad copies of that
   version. ``make eco-case`` passed in 41 s. The hand-off views of this
   pass had one nominal SPEF, and all three Liberty models were written
   from it.

1a35cd4
   ``make signoff`` from a fresh clone started 2026-12-24 23:18 UTC. It
   passed all 9 steps in 48.3 minutes: the build took 418 s and the sign-off
   command 2,388 s. The ``runs/signoff.csv`` that it wrote equals the
   committed one byte for byte. The synthesized netlist and the routed DEF
   are byte-identical to those of run s6_signoff, built at 2c7bdf9. The GDS
   files are not byte-identical, so a scratch session ran KLayout's
   LayoutDiff on them; it is not a committed check. LayoutDiff found this
   GDS equal in cells and shapes to those of s6_signoff and of 25b269a, and
   it found a copy with one added box unequal. ``make handoff-cases``
   rejected all 14 bad copies of that version. ``make eco-case`` passed in
   42 s: the raised hold target forced a repair round, and worst hold went
   from -0.062 to +0.049 ns against it.
   This commit writes a SPEF for each corner. The slow and fast SPEF take
   the nominal capacitance times 1.12 and 0.88, as the sign-off times those
   corners, and each model reads its own corner's SPEF. The slow-to-fast
   delay ratio of the models went from 1.79 to 2.53 to 1.82 to 2.68.

f06f094 adds one change to the hand-off extraction. It sets each cut
layer's resistance from the technology LEF, because the layout database
carried the flow's wire-estimate values, a tenth of those. A scratch
comparison, not a committed check, looked at the 58,741 wired nets against
the sign-off's own extraction. The median ratio of net resistance went from
0.17 to 0.99; net capacitance stays at a median ratio of 1.087 (0.94 to
2.38), a difference between the two extractors that was not traced.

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

``make handoff`` ran as the last step of ``make signoff``. It wrote the GDS,
the LEF, Liberty and SPEF per corner, the netlists and the SDC into
``build/handoff``; each corner's Liberty came from a session of its own,
with only that corner's libraries and SPEF loaded. Its check passed. The
views are not committed; ``make handoff`` rebuilds them from a checkout.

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
* The hand-off SPEF comes from the router's extractor. Its net capacitance
  reads a median 8.7% above the sign-off's extraction (0.94 to 2.38 times),
  in a scratch comparison that is not a committed check. The cause was not
  traced.
* The flow's own extracted timing (stage reports, ECO stage) uses the via
  resistances of the layout database, a tenth of the technology's. Its
  setup slack is therefore optimistic and its hold slack pessimistic. Only
  the sign-off's extraction judges the chip.
* Weaknesses carried from closure: the deframer's limit at three or more bad
  headers within 8 rounds, the probe's run-arm case, which forces the
  port's input, and the nearly empty south-west of the core (README).
