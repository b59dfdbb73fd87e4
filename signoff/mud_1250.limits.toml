# limits of the specification for the block mud (uplink multi-user detector slice), 1.25 GHz speed grade
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's 3.5 and 2.5 mW at 1.125 GHz, scaled with the clock
[power.macro_mw]
fakeregfile_128x64 = 3.9
fakeregfile_64x64 = 2.8

[timing]
max_delay_ns = 0.800

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets by interface, functional mode
[[timing.port]]
name = ["gram_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["prior_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port and mode: 40% of its clock's period outside the block
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# sustained workload: one subcarrier every 24 cycles with eight lanes
[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 24

# compact outline from release 2.0 on, about 1.2:1, with the core set from this goal
# (releases up to 1.5: die 151.308 um x 129.6 um, 19,610 um2, at 52%)
[[goal]]
figure = "die_area_um2"
max = 16000
