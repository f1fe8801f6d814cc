# Bivalve-ROC mode func

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Create the core clock
create_clock -name clk -period 10.0 [get_ports clk]

# Create the link clocks, forwarded by the front-ends
foreach link {0 1 2 3 4 5} {
    create_clock -name link${link}_clk -period 10.0 [get_ports link${link}_clk]
}

# Create the ring clock
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]

# Create the forwarded output clock
# out_clk is the clk leaf beside the output flops, inverted and delayed by the
# clock_forward chain, then driven through its pad. Before the tree is built,
# clk is ideal and would give the chain and the pad no delay, so a clock in
# step with clk is created at the chain's input for placement only. Behind the
# tree, out_clk derives from clk itself.
set forward_leaf [get_pins -hierarchical *u_clock_forward*u_invert/A]
if {$tree_built} {
    create_generated_clock -name out_clk -source $forward_leaf -master_clock clk \
        -divide_by 1 -invert [get_ports out_clk]
    set_propagated_clock [all_clocks]
} else {
    create_clock -name clk_leaf -period 10.0 $forward_leaf
    create_generated_clock -name out_clk -source $forward_leaf -master_clock clk_leaf \
        -divide_by 1 -invert [get_ports out_clk]
    set_propagated_clock [get_clocks {clk_leaf out_clk}]
}

# Set margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Hold the test controls low
# test_mode selects the functional clock at every clock mux, the synchronized
# resets and the port data at out_data[5:0]. scan_en selects the data pins.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive the inputs and load the outputs as the board does
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad [all_inputs]
set_load 8.0 [all_outputs]

# Time the link lanes against their own clocks at the pins
foreach link {0 1 2 3 4 5} {
    set lanes [get_ports link${link}_data*]
    set_input_delay -clock link${link}_clk -max 4.5 $lanes
    set_input_delay -clock link${link}_clk -min 1.0 $lanes
}

# Cut the scan-in paths
# scan_en holds SCE low at every scan flop here, so each chain's first flop
# takes D and its SCD pin is not sampled (the kit cell's next state is SCD
# only while SCE is high). The kit's Liberty gives the SCD checks no SCE
# condition, and the scan-in path carries about 3 ns of hold delay for mode
# shift, where clk reaches the link flops through the core tree and the link
# clock mux. The chains' entry buffers exist once the chains are stitched.
set scan_inputs [get_pins -quiet scan_in_*/X]
if {[llength $scan_inputs] > 0} {
    set_false_path -through $scan_inputs
}

# Time the output port against out_clk at the pins
# The receiver needs 5.0 ns of setup and 1.0 ns of hold.
set port_outputs [get_ports {out_data* out_frame}]
set_output_delay -clock out_clk -max 5.0 $port_outputs
set_output_delay -clock out_clk -min -1.0 $port_outputs

# Time the ring ports against ring_clk
set_input_delay -clock ring_clk -max 40.0 [get_ports {ring_in ring_load}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in ring_load}]
set_output_delay -clock ring_clk -max 40.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# Bound the asynchronous inputs
# rst_n asserts at once and is released through a reset synchronizer in each
# domain, and orbit passes a two-flop synchronizer. Their wires are bounded to
# one core period, and hold is dropped since no clock captures them.
foreach port {rst_n orbit} {
    set_input_delay 0.0 -clock clk [get_ports $port]
    set_max_delay 10.0 -ignore_clock_latency -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}

# Bound busy like an asynchronous input
# busy is a registered level that the board samples at any time.
set_output_delay 0.0 -clock clk [get_ports busy]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports busy]
set_false_path -hold -to [get_ports busy]

# Bound the link crossings
# Each link FIFO passes Gray pointers through two-flop synchronizers, and a
# record is read only after its pointer has passed. Relock requests and the
# link clock monitor cross as synchronized toggles, and each link reset as a
# reset synchronizer. Every crossing is bounded to one period so that no
# pointer bit arrives a cycle late, and hold is dropped between the
# asynchronous clocks.
foreach link {0 1 2 3 4 5} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link${link}_clk] -to [get_clocks clk]
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link${link}_clk]
    set_false_path -hold -from [get_clocks link${link}_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks link${link}_clk]
}

# Bound the ring crossings
# A ring frame stays in the shift register while a synchronized toggle
# announces it, and a read result stays put while the ring shifts. The same
# bound of one core period applies.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
