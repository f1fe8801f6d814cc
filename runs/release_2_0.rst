Release 2.0 of bivalve_roc
==========================

**Verdict: SIGNOFF PASS with the release bars, and every check of the
project's own passed.** ``make signoff SIGNOFF_ARGS=--record`` ran from a
clean checkout of commit d2de94d (run r8, called release_2_0 in the
documents). It built the chip to its GDS, ran the sign-off command, which
passed 29 checks with the power goal among them, and ran the project's own
checks, which all passed. ``make release`` then ran the release bars on
that build and ended in SIGNOFF PASS, with the figures equal to the record
(run release_2_0_bars). It passed again on the same build at commit
500fbda, whose configuration has the 53rd fault (run release_2_0_bars2).
The lock check was not applicable in these runs,
since the clean checkout stood outside the project's folder with the locked
limits; ``make lock`` in the project passed it on the same sources.
``tb/pending`` holds no row.

Runs
----

``make signoff NUM_CORES=15 SYNTH_THREADS=8 FILL_THREADS=8 SIGNOFF_ARGS=--record`` at d2de94d
   Ran on a fresh clone with an empty build folder, started 2026-12-25 15:17
   UTC and ended 16:19 UTC. The project's own checks::

      signoff-checks: summary
        build            passed after 338 s
        signoff          passed after 3245 s
        stage-reports    passed after 25 s
        utilization      passed after 2 s
        current-density  passed after 22 s
        pads             passed after 1 s
        scan-shift       passed after 55 s
        xcheck           passed after 0 s
        handoff          passed after 19 s
      9 passed, 0 failed

   The command's checks, less the lock check's line (not applicable in the
   clone)::

      N/A   frozen       the configuration freezes nothing
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  design       14 of 14 items passed, 1 s
      PASS  size         2 of 2 items passed, 8 s
      PASS  structure    7 of 7 items passed, 31 s
      PASS  placement    3 of 3 items passed, 36 s
      PASS  antenna      1 of 1 items passed, 77 s
      PASS  grid         11 of 11 items passed, 118 s
      PASS  crossings    9 of 9 items passed, 138 s
      PASS  parasitics   3 of 3 items passed, 164 s
      PASS  electrical   19 of 19 items passed, 165 s
      PASS  slack        42 of 42 items passed, 169 s
      PASS  corners      12 of 12 items passed, 171 s
      PASS  equiv        6 of 6 items passed, 1415 s
      PASS  bench        18 of 18 items passed, 1572 s
      PASS  exceptions   3 of 3 items passed, 1701 s
      PASS  clocks       31 of 31 items passed, 1702 s
      PASS  constrained  19 of 19 items passed, 1702 s
      PASS  sdc          29 of 29 items passed, 1702 s
      PASS  coverage     3 of 3 items passed, 1848 s
      PASS  macros       21 of 21 items passed, 1862 s
      PASS  routing      6 of 6 items passed, 1920 s
      PASS  mutants      2 of 2 items passed, 2127 s
      PASS  drc          3 of 3 items passed, 2264 s
      PASS  rtl          6 of 6 items passed, 2312 s
      PASS  lvs          27 of 27 items passed, 2404 s
      PASS  power        10 of 10 items passed, 3008 s
      PASS  gatesim      16 of 16 items passed, 3018 s
      PASS  ir           2 of 2 items passed, 3102 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       52 of 52 items passed, 137 s
      N/A   record       15 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS bivalve_roc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

   It wrote ``runs/signoff.csv``, ``doc/pads.rst`` and the hand-off views.
   The build took the same placement as run r7 (commit 550acbf), whose
   layout failed the drc check on Metal3 density and the clock report, and
   whose fill and clock tree settings changed after it (runs/power_recovery.rst).

``make release NUM_CORES=10`` on the build of run r8 (release_2_0_bars)
   Started 2026-12-25 16:51 UTC and ended 18:04 UTC, while other runs used
   up to five more cores. The command's checks that differ from the run
   above, and its verdict::

      PASS  lvs          27 of 27 items passed, 2267 s
      PASS  gatesim      16 of 16 items passed, 3314 s
      PASS  power        10 of 10 items passed, 4082 s
      PASS  faults       52 of 52 items passed, 206 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS bivalve_roc: 30 passed; not applicable: lock, frozen, rebuilt, levels

   Its figures equal run release_2_0's (power 66.024 mW, setup slack
   0.173 ns, hold slack 0.118 ns, wire length 3.9448 m). The same three
   mutants survived as in run release_2_0.

``signoff run signoff/bivalve_roc.toml --only faults -j 2`` at 99e6630
   On a fresh clone, after the merge tree bench got the case that catches
   the third surviving mutant and that mutant became a fault::

      PASS  faults       53 of 53 items passed, 173 s

``make release NUM_CORES=10`` on the build of run r8, at 500fbda (release_2_0_bars2)
   The clone of run r8 was moved to commit 500fbda, which changes no input
   of the layout's build since d2de94d (``git diff --stat d2de94d 500fbda``
   over rtl, flow, constraints, tb, model, tools and signoff lists only the
   equivalence target of the gated netlist and the new fault). Started
   2026-12-25 18:04 UTC and ended 19:19 UTC beside a CI run::

      PASS  faults       53 of 53 items passed, 227 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS bivalve_roc: 30 passed; not applicable: lock, frozen, rebuilt, levels

   Every other check passed as in run release_2_0_bars, with the same
   figures and the same three survivors.

``make antenna-strict ANTENNA_THREADS=4`` on the GDS of run r8
   Passed, 0 markers in 31 rule categories, in 1,150 s.

CI (``.ci/run`` on a clean clone, empty home folder, 4 cores) at b75c818
   12 steps passed in 1,524 s while run r8 shared the machine; the sign-off
   function groups were the longest step.

CI (``.ci/run`` on a clean clone, empty home folder, 6 cores) at c3eb99d
   12 steps passed in 1,415 s on an otherwise idle machine. The sign-off
   function groups, whose chip bench alone takes about 1,450 s, set the
   time; the other steps ended after about 7 minutes.

Figures
-------

.. table:: Release 2.0 against release 1.1 (runs release_2_0 and release_1_1)

   ==============================  ===========  ===========
   Figure                          Release 1.1  Release 2.0
   ==============================  ===========  ===========
   Power on the workload (mW)      80.89        66.02
   Setup slack, func, slow (ns)    +0.269       +0.694
   Setup slack, func, fast (ns)    +0.290       +0.173
   Hold slack, func, fast (ns)     +0.108       +0.118
   Setup slack, shift, slow (ns)   +4.798       +4.532
   Clock insertion, slow (ns)      3.140        3.291
   Clock skew, slow (ns)           0.406        0.380
   Clock skew with OCV, slow (ns)  0.551        0.562
   Link port skew (ns)             0.312        0.304
   IR drop, VDD                    0.49%        0.33%
   Cells, synthesized              44,581       35,303
   Cells, placed                   58,797       55,064
   Cell area (um2)                 1,132,637    1,138,990
   Utilization                     52.7%        52.8%
   Wire length (m)                 4.102        3.945
   Hold buffers, share of area     1.59%        2.79%
   ==============================  ===========  ===========

Release 1.1's clock figures were counted from the clock's edge at the port
at the nominal capacitance; release 2.0's from the ``clk`` pad's input at
the sign-off's slow capacitance (3.747 ns from the port). The skew with OCV
meets its 0.6 ns with 38 ps to spare. Coverage is 100% of lines and 99.72%
of branches; the mutant check caught 27 of 30 (90%) and 20 of 20 in control
logic, and the faults 52 of 52 (12 of the hysteresis lines, 40 of the gates'
enables). The three survivors are the two SRAM read enables, which only
``make probe`` sees, and bit 0 of merge node 0's last taken link stuck at
1, which shows only when link 1 returns at exactly the time of link 0's
last take. The merge tree's unit bench now has that case, and the mutant is
the 53rd fault (commit 99e6630).

Not run
-------

* A clean ``make signoff`` of a commit after d2de94d. The later commits
  change records, documents, the unit benches, the equivalence target of
  the gated netlist and the faults, but no file of the layout's build.
