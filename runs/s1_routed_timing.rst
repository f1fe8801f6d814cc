s1: sign-off timing on the first routed layout
==============================================

The sign-off timing group (``signoff run signoff/bivalve_roc.toml --only
timing``) was run on the routed DEF of run r2_merge_fix, before scan
stitching. Sign-off extracts its own parasitics and times each mode at each
corner in a session of its own.

========================  =========  =========  =========
Slack (ns)                slow       typical    fast
========================  =========  =========  =========
setup, func               +0.260     +0.624     +0.334
hold, func                +0.365     +0.226     +0.125
setup, shift              +4.795     +8.412     +10.297
hold, shift               +0.365     +0.226     +0.125
========================  =========  =========  =========

Sign-off's clock figures: latency 2.823 ns, skew 0.290 ns, clock pin slew
62 ps at typical, port skew 0.200 ns. The parasitics, electrical, slack,
corners, clocks, sdc and exceptions checks passed; the 28 output pad pins that
face the 8 pF board load are judged against their delay tables, as the
configuration lists them.

The constrained check failed in both modes on 10,064 unconstrained endpoints,
all of them scan data pins (``SCD``) of flops whose chains are not yet
stitched::

   fail endpoints/func: 10064 endpoints are unconstrained:
   u_core.g_link[0].u_link_buffer.bound_time[0]$_DFFE_PP0P_/SCD, ...

Stitching the chains connects every one of these pins, so the fix is the scan
stage, not a constraint. The typical corner's RC is the nominal extraction
rules, since the kit ships only those; sign-off scales them by 1.12 and 0.88
for the slow and fast corners.

Not run here: routing, antenna, power, IR drop, DRC and LVS, which need the
GDS and the workload, and the function and logic groups.
