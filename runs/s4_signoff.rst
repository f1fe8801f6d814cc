s4: full sign-off on the frozen outline
=======================================

This run judged the layout of commit 5031fcb, with the RTL frozen at
dbe905b: the core frozen at 2388.96 um, slew and capacitance repaired before
routing with 30% in hand, the repair on extracted routes aiming for 0.2 ns
of setup slack, and Metal3 fill in the denser pattern. It was the whole
``signoff run signoff/bivalve_roc.toml -j 10 --record`` (44 minutes), which
also wrote ``runs/signoff.csv``. The verdict was SIGNOFF OPEN: 28 checks
passed, and the only miss is the routing check's top layer, which the
pending list holds as a limit that misstates the requirements.

::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed
   OPEN  routing      5 of 6 items passed
           fail top_layer: 66 nets above Metal5: busy on TopMetal2 at 1490.000 105.000 um, ...
   SIGNOFF OPEN bivalve_roc (not signed off): 28 passed; open: routing

.. table:: Worst slack in ns (TNS 0 everywhere)

   =====  ========  =====  =====  =====
   Mode   Check     Slow   Typ    Fast
   =====  ========  =====  =====  =====
   func   setup     0.241  0.512  0.247
   func   hold      0.372  0.215  0.118
   shift  setup     4.996  8.565  10.413
   shift  hold      0.372  0.214  0.118
   =====  ========  =====  =====  =====

.. table:: Before and after

   ============================  ==================  ==================
   Figure                        s3_first_signoff    s4_signoff
   ============================  ==================  ==================
   Core, die                     2419.2, 3144.96 um  2388.96, 3114.72 um
   Setup, func slow              -0.156 ns           +0.241 ns
   Capacitance misses            2                   0
   DRC markers                   3,166               0
   Placed cells, cell area       57,363, 1.074 mm2   56,236, 1.064 mm2
   Utilization                   50.4%               51.5%
   Power                         77.1 mW             77.1 mW
   IR drop                       0.45%               0.47% (5.6 mV)
   ============================  ==================  ==================

The project's own checks on the same layout (``make signoff-checks`` and the
stage reports of ``make signoff``) passed: utilization 51.48%, worst current
density 0.333 of 1 mA/um on Metal1 (every other layer and via under 35% of
its limit), 90 pads on their sides, six chains of 1678, 1678, 1677, 1677,
1677 and 1677 flops shifted intact, hold buffers 1.99% of cell area, and
the clock report below.

.. table:: Core clock from the clk pad, no derates

   =======  =========  ========
   Corner   Insertion  Skew
   =======  =========  ========
   slow     3.035 ns   0.400 ns
   typ      1.974 ns   0.267 ns
   fast     1.389 ns   0.202 ns
   =======  =========  ========

Sign-off's own figures: clock latency 2.665 ns, port skew 0.227 ns, and a
``clock_skew_ns`` of 0.936 ns, which is not judged and which the flow's
arrivals (0.400 ns over every core flop and SRAM clock pin) do not show.
The cause of the difference was not found.

Not run: the kit's extra DRC rules (``extra_rules = false``) and a
``make signoff`` from a clean checkout in one piece; the build steps, the
sign-off command and each script were run one after the other on this
checkout.
