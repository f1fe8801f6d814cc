s6: make signoff from a clean checkout, SIGNOFF PASS
====================================================

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 2c7bdf9 with an empty build folder. It rebuilt synthesis, the layout,
the ECO stage and the GDS in 451 s, ran the whole sign-off command (2,089 s)
and then the project's own checks and the hand-off views, 44 minutes in
all. Every step passed::

   SIGNOFF PASS bivalve_roc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-checks: summary
     build            passed after 451 s
     signoff          passed after 2089 s
     stage-reports    passed after 14 s
     utilization      passed after 1 s
     current-density  passed after 20 s
     pads             passed after 2 s
     scan-shift       passed after 31 s
     xcheck           passed after 0 s
     handoff          passed after 14 s
   9 passed, 0 failed

The lock check was not applicable because the clone stood outside the
project's usual folder; ``signoff run --only lock`` passed in the project
itself. The run wrote ``runs/signoff.csv``.

Earlier attempts
----------------

Two clean runs came before it. The first, at commit 7af8fe1, passed every
check but one load::

   FAIL  electrical   17 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer9004/X 305.4 fF (at most 300)

Sign-off takes 1.12 times the nominal capacitance at slow, so the flow's
extraction, which read under 300 fF, had not flagged it. The ECO stage now judges loads that way and
relieves an overloaded driver. On this run it gave the delay cell
``rebuffer9004`` a buffer for its load and routed 2 nets again, with no
change in timing. The second attempt, at commit 6fe6052, stopped at once with
SIGNOFF ERROR, because a stopped run had left files in its output folder;
its layout was the same as this run's.

Figures
-------

.. table:: Worst slack in ns (sign-off's extraction, TNS 0 everywhere)

   =====  ========  =====  =====  ======
   Mode   Check     Slow   Typ    Fast
   =====  ========  =====  =====  ======
   func   setup     0.283  0.553  0.287
   func   hold      0.357  0.211  0.108
   shift  setup     4.814  8.440  10.322
   shift  hold      0.357  0.211  0.108
   =====  ========  =====  =====  ======

.. table:: Other figures

   ==================================  ===========================================================
   Figure                              Value
   ==================================  ===========================================================
   Clock insertion (clock report)      3.132 / 2.030 / 1.413 ns at slow / typ / fast
   Skew without derates                0.404 / 0.244 / 0.156 ns
   Skew with OCV                       0.548 / 0.338 / 0.218 ns
   Port skew (sign-off)                0.312 ns worst, at most 0.5
   Clock-pin slew at typical           138 ps, at most 150
   Hold buffers                        1.59% of cell area
   IR drop                             0.488% VDD, 0.396% VSS
   Current density                     0.315 of 1 mA/um, Metal1
   Power on the workload               80.9 mW (pads 29.2 mW)
   DRC, LVS                            0 markers, 27 LVS items passed
   Cells                               44,270 synthesized, 58,351 placed
   Utilization                         52.6%
   Die                                 3114.72 um square, 9,701,481 um2
   Coverage, mutants                   100% lines, 99.7% branches; 93.3%, 100% of control
   ==================================  ===========================================================

The sign-off's ``clock_skew_ns`` read 1.153 ns. As in s4 it is the spread of
all sink arrivals of one clock over any mode (run record c3_closure), now
larger because the link domains' lane branch and leaves differ by up to
0.3 ns on top of mode shift's spread; it is not the core skew of operation.

Link lanes
----------

.. table:: Worst lane per link in mode func, ns, flow's extraction on the final database

   ======  ===========  ==========  ===========  ==========
   Link    Setup, slow  Hold, slow  Setup, fast  Hold, fast
   ======  ===========  ==========  ===========  ==========
   link0   4.133        0.654       4.732        0.825
   link1   3.971        0.644       4.668        0.821
   link2   4.081        0.655       4.707        0.827
   link3   3.913        0.636       4.643        0.815
   link4   4.081        0.627       4.709        0.810
   link5   4.093        0.651       4.715        0.821
   ======  ===========  ==========  ===========  ==========

With the sign-off's extraction the worst lane had 4.120 ns of setup at slow
and 0.644 ns of hold at slow (0.830 ns at fast). The per-link table was read
with ``flow/lane_report.tcl`` on the same layout built at commit 7af8fe1,
which differs from this one only by the ECO buffer, on a net outside the
lanes. In s4 the worst lane had 0.241 ns of setup.

Worst paths
-----------

``flow/worst_paths.py`` on the run's path tables, grouped by cause:

* func setup at slow, 0.283 to 0.794 ns: paths inside link 1's buffer into
  its head register and queue entries, and one path from the merge tree into
  that head register. The link buffers' logic crowds under the SRAM stack.
  The worst func setup at fast is the output port, 0.287 ns, within its
  budget against the forwarded clock.
* func hold at fast, 0.108 to 0.125 ns: SRAM data and enable inputs of the
  link buffers, and one coincidence window scan path, each held to the
  repair's 0.1 ns margin.
* shift setup at slow: ``out_clk`` at 4.814 ns, then the lockup latches'
  paths above 20 ns.
* shift hold at fast: the same SRAM inputs as in func.

None misses, so no change is planned for them. A next layout could spread
the link buffers' logic into the empty south-west of the core.

Not run
-------

The release bars (``make release``) were not run on this layout. The kit's
extra DRC rules were left out, as the sign-off allows above 10,000 cells.
