p4: first pass from a clean build
=================================

The first pass from an empty build folder ran ``make synth place
check-floorplan place-picture congestion check-cases`` on the RTL with
WINDOW_DEPTH 16. Synthesis gave 43,517 cells with 10,064 flops, the floorplan
derived a core of 2419.20 um and a die of 3144.96 um, and placement met the
clock in mode ``func`` with +0.592 ns at the slow corner.

The worst path of the pass started at an SRAM. The read data crossed about
1.3 mm of wire (0.227 pF) to its register, which placement had drawn towards
the merge logic that reads it:

::

   7.651    7.651 ^ u_core.g_link[2].u_link_buffer.u_sram.u_macro/A_DOUT[39]
   0.139    7.790 ^ max_cap17491/X (sg13g2_buf_4)
   0.464    8.253 ^ rebuffer16194/X (sg13g2_buf_2)       cap 0.227, slew 0.703
   0.301    8.554 ^ u_core.g_link[2].u_link_buffer.pin_data[39]$_DFF_PP0_/D
   0.592   slack (MET)

The plan puts every read data register at the pins of its SRAM, since the
7.3 ns clock-to-output leaves about 1 ns, and extraction and the tree will
take more of it. The SRAM rows therefore got a strip of 30 um in front of
each pin edge, in which those registers are held (p5_read_fences).

The checks of the pass all passed: the placed checks in both modes, the
floorplan check (utilization 49.2%), and each faulty case of
``tests/cases``. The global route estimate left 1 gcell edge over capacity.
