kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "link*_data*"
modes = ["func"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-1.0, 5.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_frame"
modes = ["func"]
output_ns = [-1.0, 5.0]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "out_clk"
modes = ["func"]
load_ff = 8000

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_load"
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["func"]
load_ff = 8000
driver = "sg13g2_IOPadOut16mA"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 8000
driver = "sg13g2_IOPadOut16mA"
against = "pin"

[[goal]]
figure = "bench_merge_rate_pct"
min = 100.0

[[goal]]
figure = "bench_output_mevents_per_s"
min = 50.0

[[goal]]
figure = "die_area_um2"
min = 9701000.0
max = 9702000.0
