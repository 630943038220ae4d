# Huchen-GE top (huchen_ge), with eight channel partitions
include = "signoff/huchen_ge.limits.toml"
design = "designs/huchen_ge.json"

# the top's own logic and eight partition copies take several times a block's run
patience = 4

# clk_cfg is clk_core divided by two in the same PLL, with aligned rising edges
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/huchen_ge/1_2_yosys.v"
odb = "build/huchen_ge/6_final.odb"
gds = "build/huchen_ge/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huchen_ge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huchen_ge.shift.sdc"]

# hardened partition, placed eight times
[[macro]]
name = "huchen_channel"
lef = "build/huchen_channel/final/huchen_channel.lef"
gds = "build/huchen_channel/6_final.gds"
lib = { slow = "build/huchen_channel/final/huchen_channel_slow.lib", typical = "build/huchen_channel/final/huchen_channel_typical.lib", fast = "build/huchen_channel/final/huchen_channel_fast.lib" }

# register files: reorder banks at the top, staging and bucket stores inside the partitions
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# scan ports in functional mode, against their own chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# tester timing while shifting, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# host-interface block on the north edge, channel controllers on the south
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "asserted asynchronously and released through a reset_sync in its own domain"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL has the ports with scan_out tied low"

# Feed points of the chip grid, whose bumps stand 40 um apart both ways,
# centred on the die of the first partition build (747.4 x 213.8 um, 19
# columns by 6 rows). Each point is moved to the nearest M7 strap of its net:
# the straps repeat every 10.8 um, VDD from 1.0 um and VSS from 1.672 um, each
# 0.544 um wide. Derive them again whenever the die or the strap plan moves.
[power]
sources.VDD = [
    ["M7", 11.936, 6.92], ["M7", 55.136, 6.92], ["M7", 98.336, 6.92], ["M7", 130.736, 6.92],
    ["M7", 173.936, 6.92], ["M7", 217.136, 6.92], ["M7", 249.536, 6.92], ["M7", 292.736, 6.92],
    ["M7", 335.936, 6.92], ["M7", 368.336, 6.92], ["M7", 411.536, 6.92], ["M7", 454.736, 6.92],
    ["M7", 497.936, 6.92], ["M7", 530.336, 6.92], ["M7", 573.536, 6.92], ["M7", 616.736, 6.92],
    ["M7", 649.136, 6.92], ["M7", 692.336, 6.92], ["M7", 735.536, 6.92], ["M7", 11.936, 46.92],
    ["M7", 55.136, 46.92], ["M7", 98.336, 46.92], ["M7", 130.736, 46.92], ["M7", 173.936, 46.92],
    ["M7", 217.136, 46.92], ["M7", 249.536, 46.92], ["M7", 292.736, 46.92], ["M7", 335.936, 46.92],
    ["M7", 368.336, 46.92], ["M7", 411.536, 46.92], ["M7", 454.736, 46.92], ["M7", 497.936, 46.92],
    ["M7", 530.336, 46.92], ["M7", 573.536, 46.92], ["M7", 616.736, 46.92], ["M7", 649.136, 46.92],
    ["M7", 692.336, 46.92], ["M7", 735.536, 46.92], ["M7", 11.936, 86.92], ["M7", 55.136, 86.92],
    ["M7", 98.336, 86.92], ["M7", 130.736, 86.92], ["M7", 173.936, 86.92], ["M7", 217.136, 86.92],
    ["M7", 249.536, 86.92], ["M7", 292.736, 86.92], ["M7", 335.936, 86.92], ["M7", 368.336, 86.92],
    ["M7", 411.536, 86.92], ["M7", 454.736, 86.92], ["M7", 497.936, 86.92], ["M7", 530.336, 86.92],
    ["M7", 573.536, 86.92], ["M7", 616.736, 86.92], ["M7", 649.136, 86.92], ["M7", 692.336, 86.92],
    ["M7", 735.536, 86.92], ["M7", 11.936, 126.92], ["M7", 55.136, 126.92], ["M7", 98.336, 126.92],
    ["M7", 130.736, 126.92], ["M7", 173.936, 126.92], ["M7", 217.136, 126.92], ["M7", 249.536, 126.92],
    ["M7", 292.736, 126.92], ["M7", 335.936, 126.92], ["M7", 368.336, 126.92], ["M7", 411.536, 126.92],
    ["M7", 454.736, 126.92], ["M7", 497.936, 126.92], ["M7", 530.336, 126.92], ["M7", 573.536, 126.92],
    ["M7", 616.736, 126.92], ["M7", 649.136, 126.92], ["M7", 692.336, 126.92], ["M7", 735.536, 126.92],
    ["M7", 11.936, 166.92], ["M7", 55.136, 166.92], ["M7", 98.336, 166.92], ["M7", 130.736, 166.92],
    ["M7", 173.936, 166.92], ["M7", 217.136, 166.92], ["M7", 249.536, 166.92], ["M7", 292.736, 166.92],
    ["M7", 335.936, 166.92], ["M7", 368.336, 166.92], ["M7", 411.536, 166.92], ["M7", 454.736, 166.92],
    ["M7", 497.936, 166.92], ["M7", 530.336, 166.92], ["M7", 573.536, 166.92], ["M7", 616.736, 166.92],
    ["M7", 649.136, 166.92], ["M7", 692.336, 166.92], ["M7", 735.536, 166.92], ["M7", 11.936, 206.92],
    ["M7", 55.136, 206.92], ["M7", 98.336, 206.92], ["M7", 130.736, 206.92], ["M7", 173.936, 206.92],
    ["M7", 217.136, 206.92], ["M7", 249.536, 206.92], ["M7", 292.736, 206.92], ["M7", 335.936, 206.92],
    ["M7", 368.336, 206.92], ["M7", 411.536, 206.92], ["M7", 454.736, 206.92], ["M7", 497.936, 206.92],
    ["M7", 530.336, 206.92], ["M7", 573.536, 206.92], ["M7", 616.736, 206.92], ["M7", 649.136, 206.92],
    ["M7", 692.336, 206.92], ["M7", 735.536, 206.92],
]
sources.VSS = [
    ["M7", 12.608, 6.92], ["M7", 55.808, 6.92], ["M7", 99.008, 6.92], ["M7", 131.408, 6.92],
    ["M7", 174.608, 6.92], ["M7", 217.808, 6.92], ["M7", 250.208, 6.92], ["M7", 293.408, 6.92],
    ["M7", 336.608, 6.92], ["M7", 369.008, 6.92], ["M7", 412.208, 6.92], ["M7", 455.408, 6.92],
    ["M7", 498.608, 6.92], ["M7", 531.008, 6.92], ["M7", 574.208, 6.92], ["M7", 617.408, 6.92],
    ["M7", 649.808, 6.92], ["M7", 693.008, 6.92], ["M7", 736.208, 6.92], ["M7", 12.608, 46.92],
    ["M7", 55.808, 46.92], ["M7", 99.008, 46.92], ["M7", 131.408, 46.92], ["M7", 174.608, 46.92],
    ["M7", 217.808, 46.92], ["M7", 250.208, 46.92], ["M7", 293.408, 46.92], ["M7", 336.608, 46.92],
    ["M7", 369.008, 46.92], ["M7", 412.208, 46.92], ["M7", 455.408, 46.92], ["M7", 498.608, 46.92],
    ["M7", 531.008, 46.92], ["M7", 574.208, 46.92], ["M7", 617.408, 46.92], ["M7", 649.808, 46.92],
    ["M7", 693.008, 46.92], ["M7", 736.208, 46.92], ["M7", 12.608, 86.92], ["M7", 55.808, 86.92],
    ["M7", 99.008, 86.92], ["M7", 131.408, 86.92], ["M7", 174.608, 86.92], ["M7", 217.808, 86.92],
    ["M7", 250.208, 86.92], ["M7", 293.408, 86.92], ["M7", 336.608, 86.92], ["M7", 369.008, 86.92],
    ["M7", 412.208, 86.92], ["M7", 455.408, 86.92], ["M7", 498.608, 86.92], ["M7", 531.008, 86.92],
    ["M7", 574.208, 86.92], ["M7", 617.408, 86.92], ["M7", 649.808, 86.92], ["M7", 693.008, 86.92],
    ["M7", 736.208, 86.92], ["M7", 12.608, 126.92], ["M7", 55.808, 126.92], ["M7", 99.008, 126.92],
    ["M7", 131.408, 126.92], ["M7", 174.608, 126.92], ["M7", 217.808, 126.92], ["M7", 250.208, 126.92],
    ["M7", 293.408, 126.92], ["M7", 336.608, 126.92], ["M7", 369.008, 126.92], ["M7", 412.208, 126.92],
    ["M7", 455.408, 126.92], ["M7", 498.608, 126.92], ["M7", 531.008, 126.92], ["M7", 574.208, 126.92],
    ["M7", 617.408, 126.92], ["M7", 649.808, 126.92], ["M7", 693.008, 126.92], ["M7", 736.208, 126.92],
    ["M7", 12.608, 166.92], ["M7", 55.808, 166.92], ["M7", 99.008, 166.92], ["M7", 131.408, 166.92],
    ["M7", 174.608, 166.92], ["M7", 217.808, 166.92], ["M7", 250.208, 166.92], ["M7", 293.408, 166.92],
    ["M7", 336.608, 166.92], ["M7", 369.008, 166.92], ["M7", 412.208, 166.92], ["M7", 455.408, 166.92],
    ["M7", 498.608, 166.92], ["M7", 531.008, 166.92], ["M7", 574.208, 166.92], ["M7", 617.408, 166.92],
    ["M7", 649.808, 166.92], ["M7", 693.008, 166.92], ["M7", 736.208, 166.92], ["M7", 12.608, 206.92],
    ["M7", 55.808, 206.92], ["M7", 99.008, 206.92], ["M7", 131.408, 206.92], ["M7", 174.608, 206.92],
    ["M7", 217.808, 206.92], ["M7", 250.208, 206.92], ["M7", 293.408, 206.92], ["M7", 336.608, 206.92],
    ["M7", 369.008, 206.92], ["M7", 412.208, 206.92], ["M7", 455.408, 206.92], ["M7", 498.608, 206.92],
    ["M7", 531.008, 206.92], ["M7", 574.208, 206.92], ["M7", 617.408, 206.92], ["M7", 649.808, 206.92],
    ["M7", 693.008, 206.92], ["M7", 736.208, 206.92],
]
