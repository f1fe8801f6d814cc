p5: read data registers at the SRAM pins
========================================

This pass repeats p4_first_pass with the read data registers of each SRAM
held in a 30 um strip in front of its pins (377 registers in 8 strips). It is
the layout of the committed picture.

=============================  =============  ===============
Slow corner, placed            p4_first_pass  p5_read_fences
=============================  =============  ===============
Worst SRAM read path           +0.592 ns      +0.871 ns
Setup WNS, ``func``            +0.592 ns      +0.497 ns
Setup TNS, ``func``            0              0
Hold WNS, ideal clocks         -0.738 ns      -0.680 ns
Setup WNS, ``shift``           -8.817 ns      -8.817 ns
Edges over capacity            1              0
Signal wire, global route      4.11 m         4.40 m
Cell area                      1,005,212 um2  1,004,728 um2
Utilization                    49.2%          49.2%
=============================  =============  ===============

The layout holds 51,970 standard cells (1.005 mm2, 5,980 of them buffers or
delay cells), 8 SRAMs (1.874 mm2) and 90 pads, with every flop a scan flop
and 10,064 scan data pins still open.

Worst paths
-----------

In mode ``func`` the worst path now runs from the merge tree's last output
time to the head register of link buffer 1, through about 30 cells, where a
returning link is compared with that time:

::

   Startpoint: u_core.u_merge_tree.high_time[13]$_DFFE_PP0P_
   Endpoint:   u_core.g_link[1].u_link_buffer.head_record[39]$_DFFE_PP0P_
   8.805   data arrival time, 9.302 required, +0.497 slack

The output port meets its window before the tree with +0.896 ns of setup on
``out_data[22]`` and +1.051 ns of hold on ``out_data[7]``. The link lanes keep
at least 3.0 ns of setup.

In mode ``shift`` every path but one keeps more than 30 ns. The exception is
``out_clk``, which carries ``clk`` through the forwarding chain as data:
before the tree its arrival runs through the unbuffered ``clk`` net, which
the pad drives to 10,064 clock pins at once.

::

   out_clk (output)    39.700 required   48.517 actual   -8.817 (VIOLATED)

A clock tree built with the flow's hooks on the placement of p4_first_pass,
outside both passes, brought that path to +5.229 ns (arrival 34.471 ns).

Hold is repaired only behind the tree. The -0.68 ns here are SRAM data and
address inputs, whose hold requirement binds at the slow corner.

The early sign-off run on the placed DEF (``signoff run --early``) passed its
lock, sdc (29 items), constrained (19) and exceptions (3) checks in both
modes, and noted the 10,064 open scan data pins, which only an early run
allows.

Not run or open
---------------

- Fast corner: the placed checks time the slow corner alone.
- Scan chains are not stitched, so no shift path through a scan data pin is
  timed yet.
- On that trial tree, ``shift`` missed hold by 2.105 ns at the link lanes
  (input delay 0 ns against a tree of about 2 ns) and by 1.051 ns at the
  link reset synchronizers, since the flow repairs hold in ``func`` only. The
  same tree had 0.92 ns of skew, over the 0.6 ns target.
- Routing, DRC, antennas, extraction and IR drop were not run.
