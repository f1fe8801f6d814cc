m2: output idle probe and mutants of the chip testbench
=======================================================

Output idle probe
-----------------

A probe of the workload with about 30% of its hits outside their bunch
window (fine bins 2 to 29 against windows 6 to 26 and 9 to 22) failed the
port check on seeds 21 and 40 in the sign-off's simulator::

  [R8] idle before frame 170 after the release at 89051 ns, ready 28 cycles early
  BENCH FAIL at 119287 ns: [R8] workload: port idled 1 times in 426 frames the FIFO held

A copy of the bench outside the repository traced the core's units around
that idle (seed 21). The output FIFO was empty when the port idled: its
write and read pointers were equal and nothing waited in the write stage or
the read pipeline. The window held 13 entries, none of them due, because
the newest time at its input (``02a413``) was one bin short of the oldest
deadline (``02a414``). The hits merged behind them fell outside their bunch
window, so they never reached the coincidence window. The first hit of the
next crossing released the entries one per cycle, and the port resumed
80 ns after the release.

::

  T 88946  win cnt13 due0 nt02a413 hd02a414 | fifo wp167 rp167 stage 00 head0 | port fr1
  T 88976  win cnt14 due1 rel1 nt02c306     | fifo wp167 rp167 stage 00 head0 | port fr0
  T 89046  win cnt14 due1 rel1              | fifo wp170 rp169 stage 10 head1 | port send

The chip therefore kept the rule of the specification (Output FIFO and
port). The fault was the bench's estimate of when a frame is in the FIFO,
which assumed that the merge drains the backlog at one record per cycle.
While the port sends back to back, the FIFO gets a write only in the
cycles between its reads, as the specification states, so releases back up
into the window. Once the window is full the merge stops. In the traced
seed the merge stalled 44 cycles in the first 400 after the release, more
than the 28 cycles of margin that the estimate claimed, and the FIFO never
held more than 3 words.

The workload now checks what holds whatever the stalls: events that one
hit released were due together, so the port must send each right after
the one before it. This is judged on the hits buffered when ``merge_hold``
is cleared, because later the links' own idle markers, which the model
leaves out, can release part of such a group early. The figure
``output_mevents_per_s`` is measured over the same pairs of frames. The
30% mix is now the workload's own.

.. table:: Workload port check, 30% of hits outside their window

   ===============================  ==========================  =====================================
   Design                           Old check (merge-rate       New check (frames released
                                    estimate)                   together)
   ===============================  ==========================  =====================================
   RTL, seeds 21 and 40             fails, 1 idle each          passes, 353 and 363 pairs, 50.00
   RTL, seeds 1 to 60               not run                     passes on every seed
   FIFO with writes first (copy)    not run                     fails, 77 to 92 idles, 26.6 to 28.1
   ===============================  ==========================  =====================================

The copy with writes first at the output FIFO is the fault that review
finding R8 names, and it lives only in the build folder.

Mutants
-------

The draw of the full run on the current RTL and bench (``pre_r2``) caught
26 of 30 over all modules and 19 of 20 in control logic. Three survivors got
new tests in the ``links`` run, and each was seen to fail on the mutated
design of that draw with the mutant switched on:

.. table:: Survivors and their tests

   ===  ====================================================  =====================================================
   No.  Mutant                                                Test and failure seen
   ===  ====================================================  =====================================================
   8    ``time_before`` of node n1 against the root's marker  A third ``[S3]`` round: n1 last took link 2's hit two
        in the high mark, 'b - a' bit 1 stuck at 0            bins before the root's marker, and link 3 returns
                                                              with a hit between them. One word was sent beyond
                                                              the prediction.
   15   link 3's FIFO writes its storage while full           The core clock stops for 3 us while the links run,
                                                              and link 3 sends hits into its full FIFO. Link 3
                                                              counted 3 order errors against none.
   106  link 5's reset synchronizer, ``stage_2`` never reset  Link 5 is disabled and enabled while its clock is
                                                              stopped, just after two frame errors. Link 5
                                                              counted 6 frame errors against 2.
   ===  ====================================================  =====================================================

Two survivors stay, and no test can catch them. Mutants 14 and 23 hold
``A_REN`` high on the bunch table and on link buffer 3, so the SRAM also
reads during a write. The read data register at the macro's pins loads
every cycle, but its word is used only in the cycle after a read, so the
changed data is never used.

.. table:: Mutant draws

   =====================================  ==============  ==============
   Draw                                   ``pre_r2``      after the tests
   =====================================  ==============  ==============
   all modules (bar 85%)                  26 of 30, 87%   28 of 30, 93%
   control logic (bar 70%)                19 of 20, 95%   19 of 20, 95%
   =====================================  ==============  ==============

The run after the tests (``signoff run ... --only
design,bench,coverage,mutants -j 3``) drew on the RTL with the scan output
muxes, so its mutant numbers differ from the earlier draw by one (the
``A_REN`` survivor on link buffer 3 is number 24 there). Mutants 8, 15 and
106 were caught by ``test=links``. Its control survivor is mutant 97
(``access_table`` of the bunch window never reset), which the earlier draws
proved equivalent. Its register is loaded every cycle while the chip reset
holds the table access off, so it differs only when the core clock stops
during a reset, which the specification forbids. The proof did not finish
in this run, on a loaded machine, and the mutant counted as a survivor.

Runs
----

``signoff run signoff/bivalve_roc.toml --only design,bench,coverage,mutants``
on the RTL of this landing and the changed bench passed every run, with
``output_mevents_per_s`` at 50.00 and ``merge_rate_pct`` at 100.0. Coverage
reached 100% of lines (826 of 826) and 99.7% of branches (336 of 337). The
one branch not reached is the link receiver's reset select in test mode
(``rtl/link_rx.sv``, line 28), since no run raises ``test_mode``. The seven
runs took 15.1 s of simulation together. Gate-level simulation was not run
on the changed bench. The earlier full run (``pre_r2``) passed it on the
synthesized and the final netlist, every run from three random starts and
from all ones, with the bench before these changes.

