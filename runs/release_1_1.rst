Release 1.1 of bivalve_roc
==========================

**Verdict: SIGNOFF PASS on both configurations, with the release bars on
release 1.1.** Release 1.1 is release 1.0 with ECO 1 (busy hysteresis), and
it is the commit that adds this record. ``make signoff`` ran from a clean
checkout of commit be96fb7. Release 1.0's configuration ended in SIGNOFF
PASS in that run. The ECO's configuration failed there on its fault check
alone, because the disk filled while the faults' copies of the project were
made; after space was freed its sign-off ran again, with ``--record``, on the
same build and ended in SIGNOFF PASS. The release bars on the ECO's
configuration ran at the same time from the project itself, on the same
build, and ended in SIGNOFF PASS. Its sources were those of commit 2d6afbd,
which differs from be96fb7 only in the pad list page's wording
(``checks/pads.py``), beside documents that were not yet committed; the
sign-off command reads none of them. Nothing is open
in ``signoff/pending``.

Runs
----

``make signoff NUM_CORES=14 SYNTH_THREADS=8 SIGNOFF_ARGS=--record`` at be96fb7
   Ran on a fresh clone with an empty build folder, started 2026-12-25 04:00
   UTC. It built release 1.0 and then ECO 1 to their GDS in 816 s, ran the
   command on both configurations side by side on 7 cores each, and then the
   project's own checks on both layouts::

      signoff-checks: summary
        build            passed after 816 s
        signoff          FAILED after 5390 s
        stage-reports    passed after 13 s
        utilization      passed after 1 s
        current-density  passed after 23 s
        pads             passed after 1 s
        scan-shift       passed after 31 s
        xcheck           passed after 0 s
        handoff          passed after 17 s
        eco1-stage-reports passed after 14 s
        eco1-utilization passed after 1 s
        eco1-current-density passed after 21 s
        eco1-pads        passed after 1 s
        eco1-scan-shift  passed after 29 s
        eco1-xcheck      passed after 1 s
        eco1-bench       passed after 18 s
        eco1-equiv       passed after 3 s
        eco1-handoff     passed after 18 s
      17 passed, 1 failed

   Release 1.0's sign-off passed, as in run release_1_0, and its figures
   written to ``runs/signoff.csv`` equal the committed ones byte for byte::

      SIGNOFF PASS bivalve_roc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   The ECO's sign-off passed every check but one::

      FAIL  faults ...
        error eco1_fault_swapped: the project could not be copied: [Errno 28] No space left on device
      SIGNOFF FAIL bivalve_roc_eco1 (not signed off): 29 passed; failed: faults; not applicable: lock, rebuilt, levels, record

   Earlier builds of the session had filled the disk to 6 GB free, and the
   faults' copies of the project took the rest. Those builds were deleted,
   which left 95 GB.

   The synthesized netlist and routed DEF of release 1.0 equal run
   release_1_0's byte for byte (sha256 6416ad7feb742717... and
   bf2965987f38a67a...), so ``make`` still rebuilds release 1.0's database.
   The ECO's synthesized netlist (0ad310381a2f7933...) and routed DEF
   (e79af174932704c0...) equal those of two earlier builds of the ECO at 4
   and 8 threads.

``make eco1-signoff-run SIGNOFF_ARGS=--record NUM_CORES=7`` at be96fb7
   Ran on the same build after the disk was freed, started 05:47 UTC and
   took 88 minutes beside the release run below. Every check passed, the
   faults among them, and it wrote the ECO's 15 figures into
   ``runs/signoff.csv``, which is committed with this record::

      PASS  frozen       7 of 7 items passed, 217 s
              note: placement: frozen.except allows 690 changes
              note: clock_tree: frozen.except allows 14 changes
      PASS  faults       12 of 12 items passed, 9 s
      SIGNOFF PASS bivalve_roc_eco1: 30 passed; not applicable: lock, rebuilt, levels, record

``make eco1-release NUM_CORES=7`` from the project
   Ran from the project, with its build folder linked to the same build, so
   that the locked limits and the committed ``runs/signoff.csv`` applied.
   Started 05:47 UTC and took 88 minutes. It runs ``signoff run
   signoff/bivalve_roc_eco1.toml -j 7 --release --out
   build/signoff/release_eco1``::

      PASS  lock         1 of 1 items passed, 0 s
      PASS  frozen       7 of 7 items passed, 233 s
      PASS  equiv        6 of 6 items passed, 3198 s
      PASS  drc          3 of 3 items passed, 3987 s
      PASS  goals        9 of 9 items passed, 0 s
      PASS  faults       12 of 12 items passed, 8 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS bivalve_roc_eco1: 32 passed; not applicable: rebuilt, levels

   Its figures equal those of the ``--record`` run above.

Other runs on the release 1.1 layout
------------------------------------

* ``make antenna-strict`` on the ECO's final GDS, from a build of 69c7fac
  whose routed DEF equals run release_1_1's: 0 markers in 31 rule
  categories (1,271 s).
* ``make eco1-faults`` and ``make eco1-bench`` ran in the landing checks
  (``.ci/run`` on a clean clone with an empty home folder): the twelve
  mutants of the new lines were caught, and every chip test and unit bench
  passed on the patched RTL.
* ``make handoff-cases`` on release 1.1's views of this build
  (``HANDOFF_DIR=build/eco1/handoff`` with the ECO's DEF and GDS): 16 of 16
  bad copies rejected, the new one being a slow session without the
  extraction engine. ``make eco1-handoff`` in the run above passed the check
  of the views themselves.

Figures
-------

The README's targets table gives the figures of release 1.1, and the ECO's
record (eco1_busy_hysteresis) compares them with release 1.0's. Release
1.0's figures in this run equal run release_1_0's. The main ones of release
1.1: func setup slack +0.269 ns at slow, +0.558 ns typical and +0.290 ns
fast; hold slack +0.108 ns at fast; shift setup slack +4.798 ns at slow;
port skew 0.312 ns; IR drop 0.49%; 80.9 mW on the workload; 44,581 cells
synthesized and 58,797 placed; 52.7% utilization.
