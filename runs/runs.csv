run,rtl,stage,mode,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow_edges,drc,synth_cells,placed_cell_area_um2,utilization_pct,record
p1_no_place_repair,WINDOW_DEPTH 32,placed,func,slow,-4.042,-1946.937,-1.453,not run,not run,not recorded,not recorded,not recorded,p1_place_repair.rst
p1_no_place_repair,WINDOW_DEPTH 32,placed,shift,slow,-11.129,-11.129,-0.739,not run,not run,not recorded,not recorded,not recorded,p1_place_repair.rst
p2_place_repair,WINDOW_DEPTH 32,placed,func,slow,0.768,0.000,-1.454,not run,not run,50428,not recorded,not recorded,p2_forward_chain.rst
p2_place_repair,WINDOW_DEPTH 32,placed,shift,slow,-11.129,-11.129,-0.741,not run,not run,50428,not recorded,not recorded,p2_forward_chain.rst
p3_chain_kept,WINDOW_DEPTH 32,placed,func,slow,0.384,0.000,-0.738,726,not run,50428,1155686,49.3,p3_stack.rst
p3_chain_kept,WINDOW_DEPTH 32,placed,shift,slow,-9.248,-9.248,-0.738,726,not run,50428,1155686,49.3,p3_stack.rst
p3_stack,WINDOW_DEPTH 32,placed,func,slow,0.562,0.000,-0.746,0,not run,50428,not recorded,not recorded,p3_stack.rst
p3_stack,WINDOW_DEPTH 32,placed,shift,slow,-9.248,-9.248,-0.746,0,not run,50428,not recorded,not recorded,p3_stack.rst
p4_first_pass,WINDOW_DEPTH 16,placed,func,slow,0.592,0.000,-0.738,1,not run,43517,1005212,49.2,p4_first_pass.rst
p4_first_pass,WINDOW_DEPTH 16,placed,shift,slow,-8.817,-8.817,-0.738,1,not run,43517,1005212,49.2,p4_first_pass.rst
p5_read_fences,WINDOW_DEPTH 16,placed,func,slow,0.497,0.000,-0.680,0,not run,43517,1004728,49.2,p5_read_fences.rst
p5_read_fences,WINDOW_DEPTH 16,placed,shift,slow,-8.817,-8.817,-0.680,0,not run,43517,1004728,49.2,p5_read_fences.rst
c1_root_from_pad,WINDOW_DEPTH 16,cts trial,func,slow,not run,not run,not run,not run,not run,43517,not recorded,not recorded,c1_clock_root.rst
c1_root_east_column,WINDOW_DEPTH 16,cts trial,func,slow,not run,not run,not run,not run,not run,43517,not recorded,not recorded,c1_clock_root.rst
c1_root_channel_b,WINDOW_DEPTH 16,cts trial,func,slow,not run,not run,not run,not run,not run,43517,not recorded,not recorded,c1_clock_root.rst
c1_channel_b,WINDOW_DEPTH 16,cts,func,slow,0.032,0.000,0.155,not run,not run,43517,1047918,50.3,c1_clock_root.rst
c1_channel_b,WINDOW_DEPTH 16,global route,func,slow,0.339,0.000,0.138,0,not run,43517,1057763,50.5,c1_clock_root.rst
c2_skew_bound_045,WINDOW_DEPTH 16,cts,func,slow,0.079,0.000,0.135,not run,not run,43517,1046923,50.3,c2_skew_bound.rst
c2_skew_bound_045,WINDOW_DEPTH 16,global route,func,slow,0.014,0.000,0.182,0,not run,43517,1055837,50.4,c2_skew_bound.rst
g1_reserve_65_50_15,WINDOW_DEPTH 16,global route,func,slow,not recorded,not recorded,not recorded,875,not run,43517,not recorded,not recorded,g1_global_route.rst
g1_reserve_5,WINDOW_DEPTH 16,global route,func,slow,not recorded,not recorded,not recorded,1,not run,43517,1052085,50.4,g1_global_route.rst
g1_before_second_setup_repair,WINDOW_DEPTH 16,global route,func,slow,-0.525,not recorded,0.182,0,not run,43517,not recorded,not recorded,g1_global_route.rst
r1_no_routed_repair,WINDOW_DEPTH 16,detailed route,func,slow,0.027,0.000,0.083,0,0,43517,1058107,50.5,r1_first_route.rst
r1_no_routed_repair,WINDOW_DEPTH 16,detailed route,func,fast,0.324,0.000,0.028,0,0,43517,1058107,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,cts,func,slow,0.078,0.000,0.169,not run,not run,43517,1050893,50.3,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,cts,func,fast,0.160,0.000,0.100,not run,not run,43517,1050893,50.3,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,cts,shift,slow,4.479,0.000,0.169,not run,not run,43517,1050893,50.3,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,cts,shift,fast,10.121,0.000,0.100,not run,not run,43517,1050893,50.3,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,global route,func,slow,0.239,0.000,0.206,0,not run,43517,1058047,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,global route,func,fast,0.310,0.000,0.101,0,not run,43517,1058047,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,global route,shift,slow,4.484,0.000,0.206,0,not run,43517,1058047,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,global route,shift,fast,10.131,0.000,0.101,0,not run,43517,1058047,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,detailed route,func,slow,0.036,0.000,0.327,0,0,43517,1061326,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,detailed route,func,fast,0.305,0.000,0.143,0,0,43517,1061326,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,detailed route,shift,slow,4.153,0.000,0.327,0,0,43517,1061326,50.5,r1_first_route.rst
r1_first_route,WINDOW_DEPTH 16,detailed route,shift,fast,10.058,0.000,0.143,0,0,43517,1061326,50.5,r1_first_route.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,placed,func,slow,0.804,0.000,-0.694,not run,not run,43450,not recorded,not recorded,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,cts,func,slow,0.111,0.000,0.212,not run,not run,43450,1054136,50.4,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,cts,func,fast,0.248,0.000,0.100,not run,not run,43450,1054136,50.4,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,cts,shift,slow,4.506,0.000,0.212,not run,not run,43450,1054136,50.4,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,cts,shift,fast,10.000,0.000,0.100,not run,not run,43450,1054136,50.4,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,global route,func,slow,0.145,0.000,0.226,0,not run,43450,1062088,50.5,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,global route,func,fast,0.332,0.000,0.101,0,not run,43450,1062088,50.5,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,global route,shift,slow,4.543,0.000,0.226,0,not run,43450,1062088,50.5,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,global route,shift,fast,10.051,0.000,0.100,0,not run,43450,1062088,50.5,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,detailed route,func,slow,0.044,0.000,0.358,0,0,43450,1064839,50.6,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,detailed route,func,fast,0.365,0.000,0.141,0,0,43450,1064839,50.6,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,detailed route,shift,slow,4.296,0.000,0.358,0,0,43450,1064839,50.6,r2_merge_fix.rst
r2_merge_fix,WINDOW_DEPTH 16 at 3a904dc,detailed route,shift,fast,10.070,0.000,0.141,0,0,43450,1064839,50.6,r2_merge_fix.rst
s1_routed_timing,WINDOW_DEPTH 16 at 3a904dc,routed (sign-off timing),func,slow,0.260,0.000,0.365,0,not run,43450,1064839,50.6,s1_routed_timing.rst
m1_mutants,bench at the landing commit,function sign-off,,,,,,,,43450,,,m1_mutants.rst
s2_checks_r2,WINDOW_DEPTH 16 at 3a904dc,routed (sign-off groups but decks),func,slow,0.260,0.000,0.125,0,not run,43418,1064839,50.2,s2_checks_r2.rst
s3_first_signoff,stitched at 861d797,full sign-off,func,slow,-0.156,-0.262,0.119,0,3166,43447,1074054,50.4,s3_first_signoff.rst
s3_outline_trial,stitched; core 2388.96 um,sign-off slack and electrical,func,slow,0.241,0.000,0.118,0,not run,43447,1064280,not recorded,s3_first_signoff.rst
s4_signoff,frozen at dbe905b; layout of 5031fcb,full sign-off,func,slow,0.241,0.000,0.118,0,0,43447,1064280,51.5,s4_signoff.rst
c3_t1_trees,after freeze (deframer); trees; lane D cut in shift,ECO stage (flow extraction),func,slow,0.391,0.000,0.321,0,not run,44302,not recorded,not recorded,c3_closure.rst
c3_t9_lanes,after freeze (deframer); lane cells by pads; scan-in cut in func,ECO stage (flow extraction),func,slow,0.757,0.000,0.333,0,not run,44302,1116417,not recorded,c3_closure.rst
c3_t9_lanes,after freeze (deframer); lane cells by pads; scan-in cut in func,ECO stage (flow extraction),func,fast,0.304,0.000,0.125,0,not run,44302,1116417,not recorded,c3_closure.rst
s5_clean,after freeze at c71b053; clean make signoff,full sign-off (FAIL: port skew of the lanes),func,fast,0.241,0.000,0.116,0,0,44270,1116480,52.4,s5_clean.rst
s6_signoff,after freeze at 2c7bdf9; clean make signoff,full sign-off (SIGNOFF PASS),func,slow,0.283,0.000,0.357,0,0,44270,1128419,52.6,s6_signoff.rst
s6_signoff,after freeze at 2c7bdf9; clean make signoff,full sign-off (SIGNOFF PASS),func,fast,0.287,0.000,0.108,0,0,44270,1128419,52.6,s6_signoff.rst
release_1_0,release 1.0; clean make signoff at f06f094 and make release at 1a35cd4,full sign-off and release bars (SIGNOFF PASS),func,slow,0.283,0.000,0.357,0,0,44270,1128419,52.6,release_1_0.rst
release_1_0,release 1.0; clean make signoff at f06f094 and make release at 1a35cd4,full sign-off and release bars (SIGNOFF PASS),func,fast,0.287,0.000,0.108,0,0,44270,1128419,52.6,release_1_0.rst
eco1_scratch_1,ECO 1 patched RTL; scratch build,ECO layout (sign-off slack; fanout and clock slew failed),func,slow,0.091,0.000,not run,not run,not run,44581,not recorded,not recorded,eco1_busy_hysteresis.rst
eco1_scratch_2,ECO 1 patched RTL; scratch build with leaf buffers,ECO layout (sign-off slack failed),func,slow,-0.076,-0.076,not run,not run,not run,44581,not recorded,not recorded,eco1_busy_hysteresis.rst
release_1_1,release 1.1 (ECO 1); clean make signoff at be96fb7 and the release bars on the ECO,full sign-off and release bars (SIGNOFF PASS),func,slow,0.269,0.000,0.357,0,0,44581,1132637,52.7,release_1_1.rst
release_1_1,release 1.1 (ECO 1); clean make signoff at be96fb7 and the release bars on the ECO,full sign-off and release bars (SIGNOFF PASS),func,fast,0.290,0.000,0.108,0,0,44581,1132637,52.7,release_1_1.rst
b1_ungated,release 1.1 function merged into the RTL (abb2ac7) with the release 2.0 flow; scratch build,timing ECO stage (flow's extraction),func,slow,0.856,0.000,0.352,not run,not run,44613,not recorded,not recorded,power_recovery.rst
g1_gated,gated RTL (c0a2c16); scratch build,timing ECO stage (flow's extraction; clock report failed),func,slow,0.834,0.000,0.329,not run,not run,35303,1065604,not recorded,power_recovery.rst
g1_gated,gated RTL (c0a2c16); scratch build,timing ECO stage (flow's extraction; clock report failed),func,fast,0.243,0.000,0.113,not run,not run,35303,1065604,not recorded,power_recovery.rst
r6_first_signoff,release 2.0 at a6b78c3; clean make signoff,full sign-off (rtl check error; scan check failed on spares),func,slow,0.651,0.000,0.360,0,0,35303,1131915,52.7,power_recovery.rst
r6_first_signoff,release 2.0 at a6b78c3; clean make signoff,full sign-off (rtl check error; scan check failed on spares),func,fast,0.227,0.000,0.125,0,0,35303,1131915,52.7,power_recovery.rst
r7_second_signoff,release 2.0 at 550acbf; clean make signoff,full sign-off (drc M3Fil.h failed; clock report failed),func,slow,0.845,0.000,0.354,0,1,35303,1135640,52.7,power_recovery.rst
r7_second_signoff,release 2.0 at 550acbf; clean make signoff,full sign-off (drc M3Fil.h failed; clock report failed),func,fast,0.266,0.000,0.120,0,1,35303,1135640,52.7,power_recovery.rst
release_2_0,release 2.0; clean make signoff at d2de94d,full sign-off (SIGNOFF PASS),func,slow,0.694,0.000,0.331,0,0,35303,1138990,52.8,release_2_0.rst
release_2_0,release 2.0; clean make signoff at d2de94d,full sign-off (SIGNOFF PASS),func,fast,0.173,0.000,0.118,0,0,35303,1138990,52.8,release_2_0.rst
release_2_0_bars,release 2.0; make release on the build of run release_2_0,release bars (SIGNOFF PASS),func,fast,0.173,0.000,0.118,0,0,35303,1138990,52.8,release_2_0.rst
release_2_0_bars2,release 2.0; make release on the build of run release_2_0 at 500fbda,release bars (SIGNOFF PASS; 53 faults),func,fast,0.173,0.000,0.118,0,0,35303,1138990,52.8,release_2_0.rst
eco2_trial,release 2.1 (ECO 2) on a clone of 337c484 with the ECO's files; make eco2 and signoff --only groups,ECO layout (frozen; equiv; slack; electrical; drc; lvs: PASS),func,fast,0.173,0.000,0.118,0,0,35265,1138990,52.8,eco2_busy_seen.rst
release_2_1,release 2.0 rebuilt by clean make signoff at 04acc12,full sign-off (SIGNOFF PASS),func,slow,0.694,0.000,0.331,0,0,35303,1138989,52.8,release_2_1.rst
release_2_1,release 2.0 rebuilt by clean make signoff at 04acc12,full sign-off (SIGNOFF PASS),func,fast,0.173,0.000,0.118,0,0,35303,1138989,52.8,release_2_1.rst
release_2_1_eco2,release 2.1 (ECO 2) by clean make signoff at 04acc12,full sign-off of the ECO (SIGNOFF PASS),func,slow,0.694,0.000,0.331,0,0,35265,1138989,52.8,release_2_1.rst
release_2_1_eco2,release 2.1 (ECO 2) by clean make signoff at 04acc12,full sign-off of the ECO (SIGNOFF PASS),func,fast,0.173,0.000,0.118,0,0,35265,1138989,52.8,release_2_1.rst
release_2_1_bars,release 2.1 (ECO 2); make eco2-release on the build of run release_2_1 at 6a156e3,release bars of the ECO (SIGNOFF PASS; 13 faults),func,fast,0.173,0.000,0.118,0,0,35265,1138989,52.8,release_2_1.rst
r30,release 3.0 RTL at 031e9ec with release 2.1's flow,routed (trial; skew with OCV 0.660 ns missed),func,slow,0.238,0.000,0.258,0,not run,not recorded,not recorded,not recorded,release_3_0.rst
r31,release 3.0 RTL at e61ddd1 with the kept tree,routed (trial; skew with OCV 0.523 ns),func,slow,0.486,0.000,0.316,0,not run,36140,1165465,53.3,release_3_0.rst
release_3_0,release 3.0 by clean make signoff at be6794c,full sign-off (SIGNOFF PASS),func,slow,0.591,0.000,0.315,0,0,36108,1165465,53.3,release_3_0.rst
release_3_0,release 3.0 by clean make signoff at be6794c,full sign-off (SIGNOFF PASS),func,fast,0.246,0.000,0.111,0,0,36108,1165465,53.3,release_3_0.rst
release_3_0_bars,release 3.0; make release on the build of run release_3_0 at 4f84d9c,release bars (SIGNOFF PASS; 67 faults; record 17 of 17),func,fast,0.246,0.000,0.111,0,0,36108,1165465,53.3,release_3_0.rst
