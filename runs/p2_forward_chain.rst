p2: the forwarded clock chain
=============================

After setup repair (p2), the output port missed hold by 1.454 ns at the slow
corner. The latency of ``out_clk`` at its pin had grown from 6.48 ns to
9.39 ns, because placement had taken the three delay cells and the driver of
``clock_forward`` for buffers and removed them. Only the inverter was left:

::

   Endpoint: out_data[12] (output port clocked by out_clk)
   13.988   data arrival time
    9.392   14.392   clock network delay (propagated)
   -1.454   slack (VIOLATED)

The floorplan script now marks every cell of ``clock_forward`` ``dont_touch``
before the floorplan step, so that the chain stays as the RTL writes it.

=============================  ===========  ================
``func``, slow, out_clk group  Before (p2)  After (p3)
=============================  ===========  ================
Setup WNS                      +2.658 ns    +1.181 ns
Hold WNS                       -1.454 ns    +1.052 ns
=============================  ===========  ================

Before the RTL arrived, a placeholder core had shown the other half of this
path: with ``clk`` ideal before the tree, a forwarded clock derived from it
got no latency at all, and the output port missed setup by 5.0 ns. The
constraints therefore create a clock at the chain's input for placement
only, ``clk_leaf``, in step with ``clk``, from which ``out_clk`` derives until
the tree is built. Behind the tree ``out_clk`` derives from ``clk``.
