# Huchen-GE channel partition (huchen_channel), one hardened block placed eight times
kind = "block"
kit = "asap7"

# planned 26,000 cells; ceiling at twice that
cells = 52000

# partition share of the 3% static drop per rail; the top holds the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# memory power at the specification's figures
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64 = 2.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk_ch"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# shift clock runs through the functional trees; setup uncertainty taken from clk_core
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# channel controller interface at the partition's clk_ch pin, clock latency included
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.100, 0.650]
output_ns = [-0.040, 0.650]
against = "pin"

# Outline at RTL freeze: cells, taps and macros of the placed partition at 54% with the core margins
# (99.4 x 136.6 um on the frozen RTL), and 3% for the changes that review findings call for
[[goal]]
figure = "die_area_um2"
max = 14000
