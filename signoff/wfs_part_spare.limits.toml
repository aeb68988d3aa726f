# Chengdu-WFS partition with spare cells: limits from the specification, equal to the partition's
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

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

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeregfile_128x64 = 2.0 }

# Outline: 52% utilisation at the first synthesis
[[goal]]
figure = "die_area_um2"
max = 10700
