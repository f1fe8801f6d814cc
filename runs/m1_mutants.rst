m1: mutants and coverage of the chip testbench
==============================================

Sign-off's function groups (``signoff run signoff/bivalve_roc.toml --only
design,bench,mutants,coverage``) were run on the RTL and bench three times.
Coverage passed the 90% line and branch bars each time.

=====================================  =============  =============
Draw                                   first run      last run
=====================================  =============  =============
all modules (bar 85%)                  21 of 30, 70%  26 of 30, 87%
control logic (bar 70%)                17 of 20       17 of 20, 85%
=====================================  =============  =============

The first draw's survivors got tests: a hit in a class 6 bucket, frame errors
counted on link 4, link 4's clock stopped at both phases of its monitor's
toggle, link 5's busy against a threshold of 4, and records of link 1
arriving while the last SRAM read of a drain is in flight. Each new test was
seen to fail on a copy of the RTL with its mutant applied to that link alone.

Survivors of the last run, each an open item:

- ``u_merge_tree.winner``, bit 1 of a time difference stuck at 0: the bench
  has no returning link whose first record falls exactly between two level-1
  keys two time units apart.
- ``A_REN`` stuck high on the bunch table and on link buffer 3: the SRAM then
  reads during a write, which changes only its read data between reads.
- ``u_fifo.full`` of link 3 stuck at 0: the link FIFO cannot fill while frames
  arrive every 13 link cycles.
- control: ``join_ok`` at equal times on link 3, link 5's monitor
  ``toggle_seen`` stuck at 0, both untested corner cases.

The last run is the CI dry run on a clean clone of the landing commit, which
passed all nine steps of ``make test`` in 23 minutes.
