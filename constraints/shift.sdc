# Bivalve-ROC mode shift

# Create the core clock, the only one in scan shift
# Every clock mux selects clk under test_mode, the ring and link domains too.
create_clock -name clk -period 50.0 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold the test controls high
# test_mode selects clk at every clock mux, the reset pin at every reset
# synchronizer and the scan outputs at out_data[5:0]. scan_en selects the scan
# data of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive the inputs and load the outputs as the board does
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 8.0 [all_outputs]

# Time every port against clk at the pins
# The tester drives and samples every port, the scan chains on the link and
# output data pads among them, within 10 ns of the clk edge.
set tester_inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set_input_delay -clock clk -max 10.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 10.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# Cut the lane data pins from the link data pads
# scan_en holds SCE high at every scan flop, so a lane capture flop takes
# SCD and its D pin is not sampled while shifting. The kit's Liberty gives the
# D setup and hold checks no SCE condition, so without this the lane paths ask
# for about 1.6 ns of hold delay that also slows them in func. The scan-in
# paths from linkK_data[0] end on SCD pins and keep their checks.
set_false_path -from [get_ports {link*_data[*]}] -to [get_pins -hierarchical {*u_link_rx.lanes*/D}]
