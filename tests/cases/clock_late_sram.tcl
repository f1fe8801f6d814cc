# Delay the clock of link buffer 0's SRAM by four delay cells

set clock_pin [get_pins -hierarchical *g_link*0*u_link_buffer*u_macro/A_CLK]
for {set cell 0} {$cell < 4} {incr cell} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $clock_pin \
        -buffer_name late_clock_$cell -net_name late_clock_$cell
}
