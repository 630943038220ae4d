# Huchen-GE channel partition (huchen_channel)
include = "signoff/huchen_channel.limits.toml"
design = "designs/huchen_channel.json"

[files]
synth = "build/huchen_channel/1_2_yosys.v"
odb = "build/huchen_channel/6_final.odb"
gds = "build/huchen_channel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/huchen_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/huchen_channel.shift.sdc"]

# register files from the platform, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# North ports face the top's station registers. Of the 1111 ps cycle, the
# station and the strip take 650 ps, and the partition keeps 428 ps (after
# 33 ps of uncertainty) for its entry and exit registers and their wires.
# The scan ports take the same budget against their own chain's clock; in
# this mode they are test-only paths (constraints, scan ports).
[[timing.port]]
name = ["in_req_*", "out_elem_*", "ctrl_*", "status_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# channel outputs see the controller's pins
[[timing.port]]
name = "ch_*"
load_ff = 8

# tester timing while shifting, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# a mid-size buffer drives every input, and the north outputs see a strip register
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ch_n"]
reason = "asserted asynchronously and released through a reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*u_crossing_core.core_state*", "*u_crossing_channel.channel_state*", "*u_handoff.handoff_toggle*", "*u_bucket_choice.release_toggle*", "*u_element_fifo.write_gray*", "*u_element_fifo.write_binary[3]", "*u_element_fifo.read_gray*"]
reason = "crossing handshake states, hand-off and release toggles and the element FIFO's Gray pointers, each bit through a sync_cell; synthesis keeps the Gray write pointer's top bit as the equal binary bit"

[[crossing]]
scheme = "qualified"
from = ["*u_handoff.g_part*.part_start*", "*u_handoff.g_part*.part_waiting*", "*u_element_fifo.slots*"]
reason = "hand-off descriptors (start pointers and waiting masks) held stable until their release toggle returns, and FIFO words read only behind the synchronized write pointer"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL has the ports with scan_out tied low"
