kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,000 cells of the speed grade (release 1.6's 31,634 after synthesis, plus
# pipeline registers and faster adders)
cells = 66000

# the core at six times a 24 MS/s front end
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 6.944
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

# the SoC's delays outside the block, unchanged by the faster clock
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

# release 1.6's outline, kept so that the grade drops into the same place of the SoC:
# die 2,553.12 x 1,606.50 um
[[goal]]
figure = "die_area_um2"
min = 4101500
max = 4101700
