# Setup repair on the placement

# Repair setup on placement wires, then legalize
# Hold waits for the clock tree, since clocks are still ideal here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
