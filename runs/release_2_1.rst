Release 2.1 of bivalve_roc
==========================

**Verdict: SIGNOFF PASS on release 2.0 and on ECO 2, the release bars
passed on ECO 2, and every check of the project's own passed on both
layouts; the equivalence checker's proof of the ECO's final netlist stays
open.** ``make signoff SIGNOFF_ARGS=--record`` ran
from a clean checkout of commit 04acc12 (run release_2_1). It rebuilt
release 2.0 to its GDS, built ECO 2 on release 2.0's routed database, ran the
sign-off command on both configurations side by side, and ran the project's
own checks on both layouts. ``make eco2-release`` then ran the release bars on the ECO's configuration, on that build at commit 6a156e3, and ended in SIGNOFF PASS with the figures equal to the record (run release_2_1_bars). The lock check was not
applicable in these runs, since the clean checkout stood outside the
project's folder with the locked limits; ``make lock`` in the project passed
it on the same sources, with the one row of ``tb/pending``.

Runs
----

``make signoff NUM_CORES=14 SYNTH_THREADS=8 FILL_THREADS=8 SIGNOFF_ARGS=--record`` at 04acc12
   Ran on a fresh clone with an empty build folder, started 2026-12-25
   23:57 UTC and ended 2026-12-26 02:01 UTC (7,482 s). Release 2.0's
   synthesized netlist and routed DEF came out with run release_2_0's
   hashes (sha256 564c4fc6c04035a1... and ad80b932b159b2f4...), and the
   ECO's DEF with the trial build's (32ce1205df77742f...). The project's
   own checks::

      signoff-checks: summary
        build            passed after 519 s
        signoff          passed after 6051 s
        stage-reports    passed after 27 s
        utilization      passed after 2 s
        current-density  passed after 20 s
        pads             passed after 2 s
        scan-shift       passed after 45 s
        xcheck           passed after 0 s
        handoff          passed after 19 s
        eco2-stage-reports passed after 26 s
        eco2-utilization passed after 1 s
        eco2-current-density passed after 21 s
        eco2-pads        passed after 2 s
        eco2-scan-shift  passed after 96 s
        eco2-xcheck      passed after 0 s
        eco2-bench       passed after 28 s
        eco2-equiv       passed after 2 s
        eco2-handoff     passed after 204 s
        eco2-masks       passed after 416 s
      19 passed, 0 failed

   The clone was moved to commit b04ecd5 at 01:50 UTC, while these checks
   ran, to start the release bars. That commit changed ``tb/pending``, which
   the patched copy is made from, so the ECO's hand-off step made the copy
   again and rebuilt the ECO from its synthesis to its GDS. The rebuilt
   patched netlist and ECO DEF have the same hashes as before
   (b1fa56dcb6b6edcc... and 32ce1205df77742f...), so the checks judged the
   same layout.

   The command on release 2.0's configuration, less the lock check's line::

      N/A   frozen       the configuration freezes nothing
      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  design       14 of 14 items passed, 1 s
      PASS  size         2 of 2 items passed, 5 s
      PASS  structure    7 of 7 items passed, 26 s
      PASS  placement    3 of 3 items passed, 32 s
      PASS  antenna      1 of 1 items passed, 72 s
      PASS  crossings    9 of 9 items passed, 113 s
      PASS  equiv        6 of 6 items passed, 1191 s
      PASS  lvs          27 of 27 items passed, 1871 s
      PASS  drc          3 of 3 items passed, 2001 s
      PASS  grid         11 of 11 items passed, 2774 s
      PASS  parasitics   3 of 3 items passed, 2782 s
      PASS  electrical   19 of 19 items passed, 2782 s
      PASS  slack        42 of 42 items passed, 2784 s
      PASS  corners      12 of 12 items passed, 2784 s
      PASS  constrained  19 of 19 items passed, 3156 s
      PASS  clocks       31 of 31 items passed, 3156 s
      PASS  sdc          29 of 29 items passed, 3156 s
      PASS  exceptions   3 of 3 items passed, 3156 s
      PASS  routing      6 of 6 items passed, 4113 s
      PASS  coverage     3 of 3 items passed, 4309 s
      PASS  bench        18 of 18 items passed, 4340 s
      PASS  power        10 of 10 items passed, 4372 s
      PASS  macros       21 of 21 items passed, 4372 s
      PASS  gatesim      16 of 16 items passed, 4465 s
      PASS  ir           2 of 2 items passed, 4470 s
      PASS  mutants      2 of 2 items passed, 4562 s
      PASS  rtl          6 of 6 items passed, 4692 s
      PASS  goals        5 of 5 items passed, 0 s
      PASS  faults       53 of 53 items passed, 184 s
      N/A   record       15 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS bivalve_roc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

   Its figures equal run release_2_0's (power 66.024 mW, setup slack
   0.173 ns, hold slack 0.118 ns).

   The command on the ECO's configuration, less the lock check's line::

      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  design       14 of 14 items passed, 1 s
      PASS  size         2 of 2 items passed, 5 s
      PASS  structure    7 of 7 items passed, 29 s
      PASS  placement    3 of 3 items passed, 43 s
      PASS  antenna      1 of 1 items passed, 85 s
      PASS  crossings    9 of 9 items passed, 125 s
      PASS  frozen       14 of 14 items passed, 215 s
      PASS  equiv        6 of 6 items passed, 2103 s
      PASS  parasitics   3 of 3 items passed, 2146 s
      PASS  electrical   19 of 19 items passed, 2146 s
      PASS  slack        42 of 42 items passed, 2148 s
      PASS  corners      12 of 12 items passed, 2148 s
      PASS  bench        19 of 19 items passed, 3718 s
      PASS  power        10 of 10 items passed, 3946 s
      PASS  grid         11 of 11 items passed, 3974 s
      PASS  constrained  19 of 19 items passed, 4110 s
      PASS  clocks       31 of 31 items passed, 4110 s
      PASS  exceptions   3 of 3 items passed, 4110 s
      PASS  sdc          29 of 29 items passed, 4111 s
      PASS  lvs          27 of 27 items passed, 4373 s
      PASS  drc          3 of 3 items passed, 4512 s
      PASS  routing      6 of 6 items passed, 4952 s
      PASS  coverage     3 of 3 items passed, 4974 s
      PASS  ir           2 of 2 items passed, 5036 s
      PASS  macros       21 of 21 items passed, 5064 s
      PASS  rtl          6 of 6 items passed, 5295 s
      PASS  mutants      2 of 2 items passed, 5350 s
      PASS  gatesim      18 of 18 items passed, 5997 s
      PASS  goals        10 of 10 items passed, 0 s
      PASS  faults       12 of 12 items passed, 47 s
      N/A   record       15 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS bivalve_roc_eco2: 30 passed; not applicable: lock, rebuilt, levels, record

   The ECO's mutant check left four survivors on its draw: the two SRAM
   read enables and the merge tree's candidate link, as on release 2.0's
   draw, and a control mutant of the bunch window, ``access_table`` without
   its reset. That last one now has a test and is a fault of both
   configurations (run record eco2_busy_seen).

``signoff run ... --only faults -j 3`` on a fresh clone of 6a156e3
   After the bunch window's unit bench got its reset case::

      PASS  faults       54 of 54 items passed, 117 s   (signoff/bivalve_roc.toml)
      PASS  faults       13 of 13 items passed, 12 s    (signoff/bivalve_roc_eco2.toml)


``make eco2-release NUM_CORES=12`` on the build of run release_2_1, at 6a156e3 (release_2_1_bars)
   The clone was moved to commit 6a156e3, which changes no input of either
   layout's build since 04acc12 (``git diff --stat 04acc12 6a156e3`` over
   rtl, flow, constraints, tb, model, tools, eco and signoff lists the ECO's
   make include, two report scripts of the ECO, ``tb/pending`` and the new
   fault of each configuration; the bunch window's unit bench changed in
   ``tests/unit``), and ``make eco2-src`` made the patched copy again from
   it. A first start at b04ecd5 was stopped: it
   began while the ECO was being rebuilt (see above), and its DRC and LVS
   found no GDS. Started 2026-12-26 02:05 UTC and ended 03:19 UTC, beside a
   CI run. The command's checks, less the lock check's line::

      N/A   rebuilt      no [[rebuilt]] view is listed
      PASS  design       14 of 14 items passed, 1 s
      PASS  size         2 of 2 items passed, 6 s
      PASS  structure    7 of 7 items passed, 28 s
      PASS  placement    3 of 3 items passed, 32 s
      PASS  antenna      1 of 1 items passed, 73 s
      PASS  grid         11 of 11 items passed, 93 s
      PASS  crossings    9 of 9 items passed, 122 s
      PASS  frozen       14 of 14 items passed, 206 s
      PASS  equiv        6 of 6 items passed, 1706 s
      PASS  parasitics   3 of 3 items passed, 1755 s
      PASS  electrical   19 of 19 items passed, 1756 s
      PASS  corners      12 of 12 items passed, 1757 s
      PASS  slack        42 of 42 items passed, 1757 s
      PASS  drc          3 of 3 items passed, 2479 s
      PASS  constrained  19 of 19 items passed, 2548 s
      PASS  clocks       31 of 31 items passed, 2549 s
      PASS  sdc          29 of 29 items passed, 2549 s
      PASS  exceptions   3 of 3 items passed, 2549 s
      PASS  bench        19 of 19 items passed, 2592 s
      PASS  routing      6 of 6 items passed, 2637 s
      PASS  lvs          27 of 27 items passed, 2674 s
      PASS  macros       21 of 21 items passed, 3321 s
      PASS  coverage     3 of 3 items passed, 3350 s
      PASS  gatesim      18 of 18 items passed, 3614 s
      PASS  mutants      2 of 2 items passed, 3667 s
      PASS  rtl          6 of 6 items passed, 3769 s
      PASS  power        10 of 10 items passed, 4325 s
      PASS  ir           2 of 2 items passed, 4410 s
      PASS  goals        10 of 10 items passed, 0 s
      PASS  faults       13 of 13 items passed, 10 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS bivalve_roc_eco2: 31 passed; not applicable: lock, rebuilt, levels

   Its figures equal run release_2_1's (power 65.496 mW, setup slack
   0.173 ns, hold slack 0.118 ns, wire length 3.9580 m), and ``tb/pending``
   held its one row. The same four mutants survived as in run release_2_1;
   the bunch window's is caught by its unit bench and fault, not by the
   chip bench that the mutant check runs.

``make antenna-strict ANTENNA_THREADS=2`` on the ECO's GDS of run release_2_1
   Passed, 0 markers in 31 rule categories, in 955 s.

``make eco2-paths``, ``make eco2-wires-picture`` and ``make eco2-picture`` on the build of run release_2_1
   The slack into the change's twelve endpoints, as in the ECO's record, and
   the pictures ``doc/layout_eco2.png`` and ``doc/eco2_wires.png``.

CI (``.ci/run`` on a clean clone, empty home folder, 6 cores) at b04ecd5
   13 steps passed in 1,427 s, while run release_2_1 and the release bars
   shared the machine. The sign-off function groups set the time: the chip
   bench passed after 1,307 s.

CI (``.ci/run`` on a clean clone, empty home folder, 6 cores) at 6a156e3
   13 steps passed in 1,389 s, beside the release bars at 12 cores. The
   other steps ended after about 6.5 minutes; the function groups' chip
   bench passed after 1,213 s, coverage after 1,299 s and mutants after
   1,389 s. The commits after 6a156e3 change only documents and records.

CI (``.ci/run`` on a clean clone, empty home folder, 6 cores) at b0320d6
   13 steps passed in 1,438 s on an otherwise idle machine. The chip bench
   of the function groups passed after 1,257 s and coverage after 1,304 s,
   so running the other steps at a lower priority did not shorten it.

Figures
-------

The ECO's figures against release 2.0's, both from this run, are in the
ECO's record (runs/eco2_busy_seen.rst, section Before and after). The
README's table of targets gives release 2.1's.

What is open
------------

* The equivalence checker's proof of the ECO's final netlist against the
  patched RTL ended without an answer in six jobs (``tb/pending`` row
  ``eco2-equiv-final``).
* CI took 1,438 s at b0320d6 on an idle machine (1,389 s at 6a156e3 beside the release bars), above the 20 minutes it aims at. The sign-off's chip bench
  compiles one large C++ unit that no thread option splits, about 1,300 s
  of it.
