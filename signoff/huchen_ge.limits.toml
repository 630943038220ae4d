# Huchen-GE top (huchen_ge), with eight huchen_channel partitions
kind = "block"
kit = "asap7"

# planned 18,000 cells of the top's own; ceiling at twice that
cells = 36000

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
