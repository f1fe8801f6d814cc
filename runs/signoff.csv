name,figure,value
bivalve_roc,bench_merge_rate_pct,100
bivalve_roc,bench_output_mevents_per_s,50
bivalve_roc,cell_area_um2,1.16547e+06
bivalve_roc,core_area_um2,5.70713e+06
bivalve_roc,die_area_um2,9.70148e+06
bivalve_roc,excepted_endpoints,1420
bivalve_roc,exceptions,18
bivalve_roc,hold_slack_ns,0.110555
bivalve_roc,max_delays_ns,10
bivalve_roc,period_ns,10
bivalve_roc,power_mw,66.6446
bivalve_roc,setup_slack_ns,0.246112
bivalve_roc,synth_cells,36108
bivalve_roc,timed_endpoints,59771
bivalve_roc,wire_length_um,4.01465e+06
bivalve_roc_eco2,bench_merge_rate_pct,100
bivalve_roc_eco2,bench_output_mevents_per_s,50
bivalve_roc_eco2,cell_area_um2,1.13899e+06
bivalve_roc_eco2,core_area_um2,5.70713e+06
bivalve_roc_eco2,die_area_um2,9.70148e+06
bivalve_roc_eco2,excepted_endpoints,1420
bivalve_roc_eco2,exceptions,18
bivalve_roc_eco2,hold_slack_ns,0.118171
bivalve_roc_eco2,max_delays_ns,10
bivalve_roc_eco2,period_ns,10
bivalve_roc_eco2,power_mw,65.4962
bivalve_roc_eco2,setup_slack_ns,0.172733
bivalve_roc_eco2,synth_cells,35233
bivalve_roc_eco2,timed_endpoints,59591
bivalve_roc_eco2,wire_length_um,3.95804e+06
