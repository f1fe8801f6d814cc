s5: first make signoff from a clean checkout
============================================

Two runs of ``make signoff`` started from fresh clones with an empty build
folder and ``NUM_CORES=10``.

The first, at commit eab7e45, passed ``SIGNOFF_ARGS="--record --release"``.
The build took 492 s, and the sign-off command then stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record and the release bars need runs of their own, so ``make signoff``
now takes ``SIGNOFF_ARGS=--record`` and ``make release`` runs the release
bars afterwards. The current density check of that run failed only because
the sign-off had written no currents.

The second, at commit c71b053 with ``SIGNOFF_ARGS=--record``, ran the whole
sign-off (41 minutes) and ended in SIGNOFF FAIL. Every check passed except
the clock check's port skew::

   FAIL  clocks       23 of 31 items passed
     fail port_skew/func/slow_1p08V_125C/link1_clk: 0.84509 ns (at most 0.5),
          u_core.g_link[1].u_link_rx.lanes[1]$_DFF_PN0_/CLK at 0.6042, mean 1.449; 4 of 4 port registers over
     ... link0 to link5 at slow (0.575 to 0.845 ns), link1 and link2 at typical (0.545, 0.519 ns)
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed

Cause and fix
-------------

The lane capture flops were clocked straight from their link's clock mux
(run record c3_closure), 0.6 to 0.85 ns ahead of the mean arrival of their
domain's registers at slow. Sign-off holds the registers of a clocked port
within 0.5 ns of that mean, because the port's budgets are stated against
the clock at the pins and assume the domain's usual insertion. The flow now
adds buffers to the lane branch until it is within 0.3 ns of the domain's
mean at slow. On a trial layout (t11) the lanes then sat 0.16 to 0.29 ns
ahead at slow, 0.11 to 0.19 ns at typical and 0.08 to 0.13 ns at fast, with
func setup +1.055 ns and hold +0.342 ns at slow, and +0.323 ns and +0.132 ns
at fast, on the flow's extraction. Lane 0's pad net was kept from repairs for
the scan-in path, which left lane 0 of link 1 only 0.045 ns of hold at slow
on an earlier trial (t10), so the pad net now feeds a lane buffer and a
scan-in buffer, and each branch can take its own hold delay.

.. table:: Figures of the failed run (sign-off's extraction)

   ======================================  ==========================================
   Figure                                  Value
   ======================================  ==========================================
   Setup slack, func slow / typ / fast     0.767 / 0.502 / 0.241 ns
   Hold slack, func slow / typ / fast      0.342 / 0.200 / 0.116 ns
   Setup slack, shift slow                 4.615 ns
   Hold slack, shift fast                  0.094 ns
   IR drop                                 0.48% (5.7 mV)
   Power on the workload                   80.8 mW
   Cells                                   44,270 synthesized, 56,896 placed
   Utilization                             52.4%
   Mutants                                 93.3% overall, 100% of control
   ======================================  ==========================================

Worst paths
-----------

``flow/worst_paths.py`` listed the ten worst endpoints of each mode, setup at
slow and hold at fast, from the sign-off's path tables. Grouped by cause:

* func setup at slow, 0.767 to 0.972 ns: link 1's receiver into its buffer's
  head register, and link 1's buffer into link 0's head registers. Both run
  under the SRAM stack, where the logic of the link buffers crowds. One output
  path (``out_data[1]``, 0.872 ns) is the port's own budget. The worst func
  setup of all was that output at fast, 0.241 ns, against the forwarded
  clock.
* func hold at fast, 0.116 to 0.126 ns: SRAM data and control inputs of the
  bunch table, the output FIFO and the link buffers, a scan lockup latch and
  coincidence window scan paths, each held to the repair's 0.1 ns margin.
* shift setup at slow: ``out_clk`` at 4.615 ns, then the lockup latches'
  paths above 20 ns.
* shift hold at fast: ``ring_load`` into the ring frame register, 0.094 ns,
  an input that the tester may change 0 ns after ``clk``, then the same
  paths as in func.

None missed, so the next run changed nothing for them; its changes were for
the port skew above.

The two mutant survivors were the SRAM read enables that the chip bench
cannot see (design review C3). The project's own checks of that run were
not judged, since the layout was replaced.
