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
