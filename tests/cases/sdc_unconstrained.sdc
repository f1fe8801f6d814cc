# Constraints that leave ring_out without an output delay

source constraints/func.sdc
unset_output_delay -clock ring_clk [get_ports ring_out]
