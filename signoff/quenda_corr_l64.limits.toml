kind = "block"
kit = "ihp-sg13g2"

# the 64-lane derivative: twice its planned 38,000 cells after synthesis (37,778 in the 64-lane
# trial synthesis), about 50,000 placed with the tree, repair buffers, spares and ties
cells = 76000

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "adc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.7]

# the same budget holds for m_axis_tready
[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# 2% at 1.25 times the workload's power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# from an interval's last sample to the first beat of its profile
[[goal]]
figure = "bench_latency_cycles"
max = 460

# mean sample spacing of the sustained workload
[[goal]]
figure = "bench_cycles_per_sample"
max = 6

# the outline fixed at the first full pass: die 2,633.76 x 1,655.64 um, core 2,614.56 x 1,632.96 um
# (1.6:1) at 52% utilization of the 64-lane netlist after the scan swap, keep-out added
[[goal]]
figure = "die_area_um2"
min = 4360450
max = 4360650
