# Longspur-ILB port-group partition: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the estimate of 32,000 cells
cells = 64000

# core clock, 1.2 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# 3% at 1.25 times full load is 2.4% at full load, of which the partition takes 0.4%
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"

# outline at RTL freeze: 50.058 x 197.100 um, 63% placed utilization
[[goal]]
figure = "die_area_um2"
max = 9867
