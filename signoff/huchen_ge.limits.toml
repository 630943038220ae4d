# Huchen-GE top (huchen_ge), with eight huchen_channel partitions
kind = "block"
kit = "asap7"

# The top's own logic was planned at 18,000 cells. The frozen RTL synthesizes to about 88,000
# (two-entry lane and return queues, registered grants and the channel table that the rate needs),
# so the planned size is corrected to that, with room for synthesis settings.
cells = 100000

# top share of the 3% static drop per rail; each partition holds the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# reorder banks at the specification's figure; partitions count with their own runs
[power]
macro_mw.fakeregfile_64x64 = 2.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# same PLL as clk_core
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ch*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# shift clock runs through the functional trees; setup uncertainty taken from clk_core
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# AXI4-Lite from the host-interface block
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# index and element streams from and to the host-interface block
[[timing.port]]
name = ["idx_*", "elem_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# channel controller interfaces at each clk_chN pin, clock latency included
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.100, 0.650]
output_ns = [-0.040, 0.650]
against = "pin"

# sustained gather rate on uniform random indices, elements per clk_core cycle (workload run)
[[goal]]
figure = "bench_elements_per_cycle"
min = 4.5

# Outline at RTL freeze: 3.5:1, eight partitions at 54% placed utilization in one row, 10 um channels,
# and the strip above them (864.4 x 247.3 um on the frozen RTL), and 3% for review changes
[[goal]]
figure = "die_area_um2"
max = 220000
