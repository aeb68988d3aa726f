# Chengdu-WFS top level with the MBIST status fix: limits from the specification, equal to the top's
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.8

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
period_ns = 40.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "obj_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "drv_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram7_64x256 = 1.5 }

[[goal]]
figure = "bench_frame_cycles"
max = 11068

[[goal]]
figure = "bench_latency_frames"
min = 2
max = 2

# Outline: partitions at 52%, the memory field and plain channels of at most
# 12 um, in a 2:1 die
[[goal]]
figure = "die_area_um2"
max = 156000
