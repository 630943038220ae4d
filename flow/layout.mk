# Settings of the stock stages after placement: clock tree, routing and finishing

# Both corners in every stage
LATE_SETTINGS = CORNERS="slow fast" SKIP_REPORT_METRICS=1

# clock tree: repair only after the constraints are read again
LATE_SETTINGS += SKIP_CTS_REPAIR_TIMING=1 \
  PRE_CTS_TCL=$(CURDIR)/flow/scripts/cts_pre.tcl \
  POST_CTS_TCL=$(CURDIR)/flow/scripts/cts_post.tcl \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}"

# repair margins: hold keeps room for the few ps that flat timing reads worse, and slew and load keep
# room for the extracted wires (run S9 read the scan clock's slew at the partition's mux 4% over the limit)
LATE_SETTINGS += HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=5 TNS_END_PERCENT=100 SLEW_MARGIN=10 CAP_MARGIN=10

# routing: the kit has no antenna rules, so no antenna repair
LATE_SETTINGS += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_pre.tcl \
  SKIP_ANTENNA_REPAIR=1 SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/scripts/drt_post.tcl

# Level settings. Liberty of each corner: the register files' typical views in both, the partition's own view of each corner
# The partition's clk_ch port registers sit at the tree's mean with no scheduled offset: the gate bands
# hang on the root, each compact group of gates gets a buffer of its own after the tree, and the gates
# take a strong SLVT master, so that the gated branches come down to the port registers. Two LVT BUFx4f
# delay cells on the port branch: with three SLVT ones (run C14) the port registers came at 177.1 to
# 182.8 ps in the tree stage against the plan's 170 ps, with two LVT ones at 169.5 to 174.2 ps and
# ch_req_valid 8.1 ps further from its limit (run C15w; two SLVT ones, C15t, 162.1 to 166.5 ps). The
# plain registers' branch takes no delay cell: with two BUFx4f in front of it at the registers' centre
# (run C9), the first of them, at the end of the root's long wire, took 78 ps routed and the plain
# registers came at 293 ps at SS against 182 ps in the tree stage's estimate, which put the clk_ch mean
# at 241.6 ps and the port registers 66.5 ps ahead of it (run S26).
# The port leaves hang on four buffers along the edge (CLOCK_PORT_MIDS): in run S26 on C9 the port
# branch's BUFx24 drove all 40 leaves on 141.6 fF, the far leaf came 53.1 ps after it, and two channel
# outputs missed by 9.4 ps. Leaves split into compact groups of at most 20 sinks within 30 um: S26 read
# 64.2 ps of clock slew at TT on six u_handoff registers (at most 60).
huchen_channel_LATE = CLOCK_GATE_BANDS=8 CLOCK_GATE_SPAN=30 CLOCK_GATE_GROUP=6 CLOCK_GATE_DIRECT=1 \
  CLOCK_GATE_CELL=ICGx4_ASAP7_75t_SL CLOCK_PORT_SPAN=24 CLOCK_PORT_GROUP=24 \
  CLOCK_PORT_DELAYS=2 CLOCK_PORT_DELAY_CELL=BUFx4f_ASAP7_75t_L SLEW_MARGIN=20 \
  CLOCK_PORT_MIDS=4 CLOCK_LEAF_SPAN=30 CLOCK_LEAF_GROUP=20 \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
# The top's clock slew at TT is limited to 60 ps: smaller leaf clusters, and after the tree each clock-gate
# band and each leaf split into compact groups of at most CLOCK_GATE_GROUP or CLOCK_LEAF_GROUP sinks within
# CLOCK_GATE_SPAN or CLOCK_LEAF_SPAN um of half-perimeter. More slew margin for the routed wires: run S17
# read 0.379 ns on the crossbar's data pins against 0.32 ns with a margin of 10%.
# The clk_core trunk to the eight partition pins is a balanced binary tree of SLVT buffers on a spine
# just above the partitions, with repeaters at most CLOCK_TRUNK_SPAN um apart (specification, Clock
# trees), starting at the root buffer. BUFx24 nodes 110 um apart took 72 ps a stage, mostly the long wire
# into the next BUFx24's input, and reached the partition pins at 367 ps (run X5). BUFx12f stages take
# about 0.6 ps/um on M6 whether 55 or 110 um apart (runs T9 and T9b at placement: 32 and 65 to 68 ps a
# stage); 110 um saves stages, and starting at the root saves a BUFx24 (23.5 ps): the pins came at 327
# to 330 ps. The clock gates hang on a trunk of the same kind in compact groups (CLOCK_GATE_TRUNK,
# CLOCK_GATE_SPAN, CLOCK_GATE_GROUP), in place of bands over the strip's height (run T9d).
# Every clock net that drives no register stays on the platform's clock layers (M4 to M7), with the
# tree stage's estimate on M5: on M6 and M7 alone the roots of the trees behind the 260 clock gates met
# in the crossbars, and global routing of run T9d reached 9,920 congested edges (usage up to 201
# tracks against 20) in 17 extra iterations and was stopped. The trunk's nets are clock nets from the
# tree stage on (CLOCK_NET_TYPE): runs T9 to T9e estimated them as signal wires.
# Each reorder bank's register file gets a leaf buffer of its own beside its clock pins (memory leaves
# split into groups of two pins within 10 um, flow/scripts/cts_post.tcl): the tree builder takes the
# banks' clock pins as register sinks and put four banks, eight pins of 25 fF each, on one BUFx8, whose
# net read 217.8 fF, 158.6 ps of slew and 101 ps of wire at FF in global routing (run T16); global
# routing's repair then ended with hold -53.6 ps on the banks' write data after 643 hold buffers, and
# S31 had read 0.3246 ns of slew at SS on that leaf. The tree builder's macro clustering options left
# the leaf as it was (run T17).
huchen_ge_LATE = CLOCK_NET_TYPE=1 CLOCK_GATE_BANDS=24 CLOCK_GATE_SPAN=40 CLOCK_GATE_GROUP=8 CLOCK_LEAF_SPAN=30 CLOCK_LEAF_GROUP=12 \
  CLOCK_TRUNK_SPAN=110 CLOCK_TRUNK_CELL=BUFx12f_ASAP7_75t_SL CLOCK_GATE_TRUNK=1 CLOCK_GATE_DIRECT=1 CLOCK_GATE_CELL=ICGx4_ASAP7_75t_SL \
  CTS_ARGS="-sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}" \
  CLOCK_MEMORY_LEAF_SPAN=10 CLOCK_MEMORY_LEAF_GROUP=2 CLOCK_MEMORY_LEAF_MASTERS=fakeregfile_* \
  GRT_LAYER_ADJUSTMENT=0.20 SLEW_MARGIN=25 \
  SLOW_LIB_FILES='$$(WC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/$(TOP_VIEWS)/huchen_channel_slow.lib' \
  FAST_LIB_FILES='$$(BC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/$(TOP_VIEWS)/huchen_channel_fast.lib' \
  ADDITIONAL_GDS=$(CURDIR)/$(CHANNEL)/6_final.gds \
  PARTITION_LATENCY=$(CURDIR)/$(TOP_VIEWS)

# clock roots of each level: port, the clock mux beside it, and the ports timed at the pin, whose registers get an early branch
huchen_channel_CLOCK_ROOTS = clk_ch u_channel_clock/u_mux ch_* clk_core u_core_clock/u_mux none
huchen_ge_CLOCK_ROOTS = clk_core u_core_clock_mux/u_mux none clk_cfg u_cfg_clock_mux/u_mux none

# scan chains: after the tree, each chain keeps a leaf's flops together, so that few shift hops cross leaves
LATE_SETTINGS += SCAN_ORDER_BY_LEAF=1

# balancing after the tree: delay cell, how far the memories' clock leads the registers', and the lead of a gated branch that gets delay (ps)
LATE_SETTINGS += CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_R MEMORY_CLOCK_LEAD=60 CLOCK_GATE_TOLERANCE=20
