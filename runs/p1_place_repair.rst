p1: setup repair on the placement
=================================

The first placement of the full RTL (WINDOW_DEPTH 32, 11,541 flops) missed
the 10 ns clock by 4.04 ns at the slow corner in mode ``func``, with a total
of -1947 ns. The stock placement stage repairs only slew and load, and the
timing-driven global placement had rebuilt the fan-out of the bunch window's
output register as chains of ``buf_1`` and ``inv_1``. The worst path ran from
that register through the window's time compare to a clock gate, in 46 cells:

::

   0.303    0.303 v u_core.u_bunch_window.queue_item[0][10]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   0.192    0.494 ^ rebuffer17410/Y (sg13g2_inv_1)
   0.307    0.801 ^ rebuffer10206/X (sg13g2_buf_1)
   ...
   1.487   10.563 ^ _047462_/Y (sg13g2_nor4_1)          slew 1.735
   1.172   11.734 v _047463_/Y (sg13g2_nand2_1)
  13.618   data arrival time, 9.576 required, -4.042 slack
  Endpoint: u_core.u_coinc_window.g_entry[3].u_pixel_gate.u_cell (clock gating check)

Setup repair now runs after detailed placement (``flow/place_repair.tcl``,
0.1 ns margin), followed by legalization. It removed 3,591 buffers, added
3,197, and resized 6,278 cells.

========================  ============  ===============
Mode ``func``, slow       Before (p1)   After (p2)
========================  ============  ===============
Setup WNS                 -4.042 ns     +0.768 ns
Setup TNS                 -1946.937 ns  0
Hold WNS, ideal clocks    -1.453 ns     -1.454 ns
========================  ============  ===============

Hold was not repaired, since the clocks are still ideal here. No routing or
DRC was run.
