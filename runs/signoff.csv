name,figure,value
bivalve_roc,bench_merge_rate_pct,100
bivalve_roc,bench_output_mevents_per_s,50
bivalve_roc,cell_area_um2,1.12842e+06
bivalve_roc,core_area_um2,5.70713e+06
bivalve_roc,die_area_um2,9.70148e+06
bivalve_roc,excepted_endpoints,1338
bivalve_roc,exceptions,18
bivalve_roc,hold_slack_ns,0.10783
bivalve_roc,max_delays_ns,10
bivalve_roc,period_ns,10
bivalve_roc,power_mw,80.8726
bivalve_roc,setup_slack_ns,0.282553
bivalve_roc,synth_cells,44270
bivalve_roc,timed_endpoints,56028
bivalve_roc,wire_length_um,4.00643e+06
