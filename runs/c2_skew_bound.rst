c2: skew bound of the core tree
===============================

The first full pass built the core tree with a skew bound of 0.45 ns
(``CTS_ARGS``), leaving 0.15 ns of the 0.6 ns target for routing. The tree
met it after the tree was built, but the clock report on the global routes
found 0.608 ns, over the target.

The report showed two causes. The tree builder brings the SRAM clock pins in
about 0.3 ns before the flops (2.19 to 2.61 ns against 2.46 to 2.80 ns at the
global route), and routing and the setup repair after it widened the spread
of the flops themselves to 0.34 ns. The repair may move the tree within its
bound, so a loose bound also lets the later steps spend skew.

Two cures were tried on the same placement. Building the tree without the
sinks' insertion delays (``-no_insertion_delay``) lined the SRAM pins up with
each other, but left the branches behind the clock gates unbalanced, at
0.916 ns. A bound of 0.3 ns kept every group together, SRAMs included, for
0.4 ns more insertion.

=================================  ================  ================  ================
Slow corner, no derates            Bound 0.45 ns     No insertion      Bound 0.3 ns
                                                     delays, 0.45 ns
=================================  ================  ================  ================
After the tree, insertion          2.756 ns          3.060 ns          3.161 ns
After the tree, skew               0.454 ns          0.916 ns          0.243 ns
Global route, skew                 0.608 ns          not run           0.386 ns
Detailed route, skew               not run           not run           0.262 ns
Detailed route, insertion          not run           not run           3.214 ns
=================================  ================  ================  ================

The flow now builds the tree with ``-max_skew 0.3``. The insertion stays
0.29 ns under its 3.5 ns limit on the extracted routes (3.375 ns with the 5%
late derate).

::

   clock_report: slow: insertion 3.214 ns (limit 3.5, met), 3.375 ns with the late derate
   clock_report: slow: skew 0.262 ns from 2.952 to 3.214 (limit 0.6, met)
   clock_report: fast: skew 0.135 ns from 1.300 to 1.435 (limit 0.6, met)

Not run
-------

The skew figures are the project's own, from arrival times at every core
flop and SRAM clock pin of ``clk``. Sign-off's clock check, which holds the
registers on port paths to 300 ps of their mean, was not run on the routed
layout (see r1_first_route).
