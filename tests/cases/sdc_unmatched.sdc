# Constraints with a port that does not exist

source constraints/func.sdc
set_input_delay -clock clk -max 2.0 [get_ports link6_data*]
