# Extraction engine of the hand-off views and the ECO's timing

# Take the router's earlier extraction engine
# The current one couples wires two and three tracks apart, which the kit's
# rules and the sign-off's extraction count as ground capacitance, and it
# read a median 8.7% more capacitance than the sign-off on the release
# layout. The earlier one matches the sign-off's coupling within a few
# percent.
set_extraction_version e6c046fa
puts "extraction: engine e6c046fa"
