s2: sign-off groups on the r2 layout, before scan
=================================================

This run gives every class of sign-off miss on the routed trial r2_merge_fix
before the chains are stitched, so that the scan and GDS work can start from
a known list. It ran the function, logic, timing, layout and project groups
(``signoff run ... --only function,logic,timing,layout,project -j 6``) on
the r2 DEF and synthesized netlist, with the bench edits of the last session
that were not yet committed. DRC and LVS were not run, since no GDS existed.

==============================  =======  ==========================================
Check                           Result   Figure or cause
==============================  =======  ==========================================
bench, gatesim                  pass     17 and 14 items
coverage                        pass     lines 100.0%, branches 99.1%
mutants                         pass     26 of 30 (86.7%), 19 of 20 control (95%)
slack                           pass     setup +0.260 ns func slow, hold +0.125 ns fast
clocks, electrical, sdc         pass
power                           pass     102.8 mW (pads 33.4 mW, clock 13.4 mW)
ir                              pass     0.65% (7.85 mV) on VDD and VSS
placement, macros, grid         pass     utilization 50.2%
antenna                         pass
structure, equiv, constrained   fail     10,064 open scan data pins, no scan
rtl                             error    the RTL list changed under the run
crossings                       fail     no crossing entries yet
routing                         fail     66 signal ports on TopMetal2 bond pads
record                          error    no row in runs/signoff.csv yet
==============================  =======  ==========================================

Causes and fixes
----------------

The crossings check found that ``rst_n`` reached 5,523 core flops directly.
Synthesis had built the test-mode reset bypass (``test_mode ? arst_n :
stage_2``) with a redundant term in which the pin and the second stage meet,
so the case analysis on ``test_mode`` no longer cut the pin from the reset
tree. The bypass is now a kit mux cell in ``reset_sync``, as the clock muxes
are, and the crossings are listed in the sign-off configuration by scheme.

The rtl check failed to elaborate because the RTL file list changed while
the run was reading it (the scan output mux was being added). It is judged
again in the full run.

The routing check counts the chip's ports, which are the bond pads on
TopMetal2, against the locked top signal layer of Metal5. No signal wire runs
on TopMetal1 or TopMetal2 (0 um of each). The requirements give signals both
top metals on a wire-bonded chip, so the item is listed in
``signoff/pending`` as a limit that misstates them.

Not judged here: DRC, LVS and the scan chains.
