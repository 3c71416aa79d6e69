# Longspur-ILB cluster top: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 35,000 cells in the top
cells = 70000

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# register port clock, 250 MHz, asynchronous to the core clock
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# lanes
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# pipe interface, across the shared buffer
[[timing.port]]
name = "pipe_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]

# register port
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# 3% at 1.25 times full load is 2.4% at full load, of which the top takes 2.0%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# full load, every pipe ready: 16 lanes at one descriptor a cycle
[[goal]]
figure = "bench_descriptors_per_cycle"
min = 15.9

# lane input to pipe bus, the pipe having room
[[goal]]
figure = "bench_lane_to_pipe_cycles"
max = 18

# occupancy change to new-flowlet choice
[[goal]]
figure = "bench_occupancy_to_choice_cycles"
max = 6

# outline at RTL freeze: 418.554 um wide, 350.460 um tall plus a lane buffer strip of up to 4.32 um
[[goal]]
figure = "die_area_um2"
max = 148500
