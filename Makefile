# Huchen-GE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     := build
# threshold ECO passes after routing, each level's chain repeated until a pass makes no swap
ECO_VT_PASSES ?= 4

# The platform sets its own list, so ours goes on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" PARTITION_DIR=$(CHANNEL)

level_args = DESIGN_CONFIG=flow/$(1)/config.mk \
             RESULTS_DIR=$(BUILD)/$(1) LOG_DIR=$(BUILD)/$(1)/logs \
             REPORTS_DIR=$(BUILD)/$(1)/reports OBJECTS_DIR=$(BUILD)/$(1)/objects \
             $(if $($(1)_SDC),SDC_FILE=$($(1)_SDC)) $(if $($(1)_VERILOG),VERILOG_FILES="$($(1)_VERILOG)")

# run one project stage in openroad: level, script, log name
run_stage = $(ORFS) $(call level_args,$(1)) RUN_SCRIPT=flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(3) run

CHANNEL := $(BUILD)/huchen_channel
TOP     := $(BUILD)/huchen_ge

CHANNEL_RTL := $(wildcard rtl/channel/*.v rtl/common/*.v)
CHANNEL_SDC := $(or $(huchen_channel_SDC),constraints/huchen_channel.func.sdc)
TOP_RTL     := $(wildcard rtl/top/*.v rtl/common/*.v)

.PHONY: cfg-reset-check signoff schedule-channel cts-channel grt-channel route-channel final-channel views-channel cts-top grt-top route-top final-top ci restamp loops-channel loops-top synth-channel floorplan-channel pdn-channel scan-channel gplace-channel place-channel \
        image-channel abstract-channel cts-views-channel eco-hold-channel eco-vt-channel eco-size-channel eco-vt-top eco-hold-top net-names-top eco-grid-top eco-clock-top image-route-channel image-route-top synth-top floorplan-top pdn-top scan-top gplace-top place-top image-top \
        ci-flow check-floorplan clean-channel clean-top

# The configuration reset may reach clk_core only through its synchronizer (checks/logic/cfg_reset_core.tcl)
cfg-reset-check: $(TOP)/1_synth.odb
	NETLIST=$(TOP)/1_2_yosys.v SDC=constraints/huchen_ge.func.sdc \
	  LIBERTY="$$(ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*.lib* | grep -v FAKE) \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(CHANNEL)/huchen_channel_slow.lib" \
	  sta -no_splash -exit checks/logic/cfg_reset_core.tcl

# channel partition
synth-channel: $(CHANNEL)/1_synth.odb
floorplan-channel: $(CHANNEL)/2_floorplan.odb
pdn-channel: $(CHANNEL)/3_pdn.odb
scan-channel: $(CHANNEL)/4_scan.odb
gplace-channel: $(CHANNEL)/5_global_place.odb
place-channel: $(CHANNEL)/6_detail_place.odb
abstract-channel: $(CHANNEL)/huchen_channel.lef

$(CHANNEL)/1_synth.odb: $(CHANNEL_RTL) flow/huchen_channel/config.mk flow/synth.tcl
	$(ORFS) $(call level_args,huchen_channel) synth

$(CHANNEL)/2_floorplan.odb: $(CHANNEL)/1_synth.odb $(CHANNEL_SDC) flow/scripts/floorplan_channel.tcl flow/scripts/load.tcl
	$(call run_stage,huchen_channel,floorplan_channel,2_floorplan)

$(CHANNEL)/3_pdn.odb: $(CHANNEL)/2_floorplan.odb flow/scripts/pdn_channel.tcl
	$(call run_stage,huchen_channel,pdn_channel,3_pdn)

$(CHANNEL)/4_scan.odb: $(CHANNEL)/3_pdn.odb flow/scripts/scan_swap.tcl
	$(call run_stage,huchen_channel,scan_swap,4_scan)

$(CHANNEL)/5_global_place.odb: $(CHANNEL)/4_scan.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl
	$(call run_stage,huchen_channel,global_place,5_global_place)

$(CHANNEL)/6_detail_place.odb: $(CHANNEL)/5_global_place.odb flow/scripts/detail_place.tcl
	$(call run_stage,huchen_channel,detail_place,6_detail_place)

# One corner a session, from constraints without driving cells
$(CHANNEL)/huchen_channel.lef: $(CHANNEL)/6_detail_place.odb flow/scripts/abstract.tcl
	$(call run_stage,huchen_channel,abstract,7_abstract_slow) CORNER=WC ABSTRACT_CORNER=slow
	$(call run_stage,huchen_channel,abstract,7_abstract_fast) CORNER=BC ABSTRACT_CORNER=fast
	$(call run_stage,huchen_channel,abstract,7_abstract_typical) CORNER=TC ABSTRACT_CORNER=typical

image-channel: $(CHANNEL)/6_detail_place.odb
	mkdir -p runs
	$(call run_stage,huchen_channel,image,image) IMAGE_DATABASE=6_detail_place.odb \
	  IMAGE_FILE=$(CURDIR)/runs/huchen_channel_place.png IMAGE_WIDTH=480

# Clock tree, routing and finishing by the stock stages, from the project's placement
include flow/layout.mk
late_stage = $(ORFS) $(call level_args,$(1)) $(LATE_SETTINGS) $($(1)_LATE) PROJECT_SDC=$(CURDIR)/$(2) \
             CLOCK_ROOTS="$($(1)_CLOCK_ROOTS)"
CHANNEL_VIEWS := $(CHANNEL)/final

cts-channel: $(CHANNEL)/4_cts.odb
route-channel: $(CHANNEL)/5_route.odb
final-channel: $(CHANNEL)/6_final.gds

$(CHANNEL)/3_place.odb: $(CHANNEL)/6_detail_place.odb
	cp $(CHANNEL_SDC) $(CHANNEL)/3_place.sdc
	cp $< $@

# The tree and functional repair, then hold repair in shift mode at the fast corner, with 15 ps more
# margin on the scan inputs and the channel request outputs' hold left to the routed checks
# (flow/scripts/shift_hold.tcl)
$(CHANNEL)/4_cts.odb: $(CHANNEL)/3_place.odb flow/layout.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/shift_hold.tcl \
  flow/scripts/scan_restitch.tcl flow/scripts/scan_nets.tcl
	$(call late_stage,huchen_channel,$(CHANNEL_SDC)) do-cts
	$(call run_stage,huchen_channel,shift_hold,4_shift_hold) CORNER=BC SIGNOFF_ROLE=fast \
	  SDC_FILE=constraints/huchen_channel.shift.sdc SHIFT_HOLD_MARGIN=10 SHIFT_HOLD_INPUT_MARGIN=15 \
	  SHIFT_HOLD_SKIP_PORTS='ch_req_*'

# Global routing alone, to judge a tree or placement before detailed routing
grt-channel: $(CHANNEL)/4_cts.odb
	$(call late_stage,huchen_channel,$(CHANNEL_SDC)) do-5_1_grt

$(CHANNEL)/5_route.odb: $(CHANNEL)/4_cts.odb flow/scripts/grt_pre.tcl flow/scripts/eco_vt.tcl flow/scripts/eco_slew_report.tcl
	$(call late_stage,huchen_channel,$(CHANNEL_SDC)) do-route
	$(ECO_VT_CHANNEL)

# Shift-mode hold ECO at both corners on the extracted routed wires. It is not in the build: its
# detailed routing reported 1.5 million violations in the first pass of run C3 and was stopped.
ECO_HOLD_CHANNEL = cp constraints/huchen_channel.shift.sdc $(CHANNEL)/shift.sdc && \
  $(call run_stage,huchen_channel,eco_hold,5_4_eco_hold) $(LATE_SETTINGS) $($(1)_LATE) ECO_HOLD_MARGIN=15

eco-hold-channel:
	$(call ECO_HOLD_CHANNEL,huchen_channel)

# Post-route ECO by threshold-voltage swaps, which leave the wires as routed, one corner a session:
# SLVT cells with setup to spare back to LVT, for the SLVT share (0.5 points under the limit, as the
# setup pass may step cells up again), then hold in shift mode at FF and in func mode at SS (slower
# twins on the missing paths), then setup in func mode at SS, then reports of hold at FF in both modes
eco_vt_stage = $(call run_stage,huchen_channel,eco_vt,$(1)) CORNER=$(2) SIGNOFF_ROLE=$(3) SDC_FILE=$(4) ECO_VT_MODE=$(5)
eco_vt_channel_chain = $(call eco_vt_stage,5_4_eco_vt_extract$(1),WC,slow,$(CHANNEL_SDC),extract) && \
  $(call eco_vt_stage,5_4_eco_vt_recover$(1),WC,slow,$(CHANNEL_SDC),recover) ECO_VT_SLVT_SHARE=27.5 ECO_VT_RECOVER_MARGIN=25 && \
  $(call eco_vt_stage,5_5_eco_vt_shift$(1),BC,fast,constraints/huchen_channel.shift.sdc,hold) ECO_VT_HOLD_MARGIN=8 && \
  $(call eco_vt_stage,5_5_eco_vt_hold_slow$(1),WC,slow,$(CHANNEL_SDC),hold) ECO_VT_HOLD_MARGIN=4 && \
  $(call eco_vt_stage,5_6_eco_vt_func$(1),WC,slow,$(CHANNEL_SDC),func) ECO_VT_SETUP_MARGIN=8 && \
  $(call eco_vt_stage,5_7_eco_vt_report$(1),BC,fast,$(CHANNEL_SDC),report) && \
  $(call eco_vt_stage,5_8_eco_vt_report$(1),BC,fast,constraints/huchen_channel.shift.sdc,report)
# Passes until one makes no swap, as at the top (ECO_VT_PASSES); $(1) goes before each pass's number in
# the log names
eco_vt_channel_passes = for pass in $$(seq 1 $(ECO_VT_PASSES)); do \
    $(call eco_vt_channel_chain,_$(1)$$pass) || exit 1; \
    swaps=$$(cat $(CHANNEL)/logs/5_*eco_vt*_$(1)$$pass.log | \
      awk '/^ECO threshold swaps in/ {sub(",", "", $$7); total += $$7} END {print total + 0}'); \
    echo "ECO pass $(1)$$pass: $$swaps threshold swaps"; \
    [ "$$swaps" -gt 0 ] || break; \
  done
ECO_VT_CHANNEL = $(call eco_vt_channel_passes,)

# Post-route sizing ECO at SS on the wires that the threshold chain extracted (flow/scripts/eco_size.tcl):
# larger drive strengths along the setup paths that no threshold swap mends, with incremental routing of
# the nets around them; the threshold chain then runs again (log names with "s") on the new wires.
# It is not in the build: its incremental detailed routing in run C14 still had 697 violations in its
# third pass and was stopped, and on C16 (run C16s) 1,316 after its first, and the partition meets
# setup after the threshold chain alone (C14a, C16). Run it as 'make eco-size-channel' on a routed
# partition; it last ran in run C16s (commit 4026a76).
ECO_SIZE_CHANNEL = $(call run_stage,huchen_channel,eco_size,5_4s_eco_size) CORNER=WC SIGNOFF_ROLE=slow \
  SDC_FILE=$(CHANNEL_SDC) ECO_SIZE_SETUP_MARGIN=8 ECO_SIZE_UNBUFFER_WIRE_FF=2.0 ECO_SIZE_UNBUFFER_GAIN_PS=12 ECO_SIZE_HALO_UM=1.0 $(LATE_SETTINGS) $(huchen_channel_LATE) && \
  $(call eco_vt_channel_passes,s)

eco-size-channel:
	$(ECO_SIZE_CHANNEL)

eco-vt-channel:
	$(ECO_VT_CHANNEL)

$(CHANNEL)/6_final.gds: $(CHANNEL)/5_route.odb
	$(call late_stage,huchen_channel,$(CHANNEL_SDC)) do-finish
	$(call late_stage,huchen_channel,$(CHANNEL_SDC)) do-gds

# Partition views for the top, one corner a session, from constraints without driving cells:
# stage database, views folder, log name
define channel_views
	$(call run_stage,huchen_channel,abstract,$(3)_slow) CORNER=WC ABSTRACT_CORNER=slow \
	  ABSTRACT_DATABASE=$(1) ABSTRACT_DIR=$(CURDIR)/$(2)
	$(call run_stage,huchen_channel,abstract,$(3)_fast) CORNER=BC ABSTRACT_CORNER=fast \
	  ABSTRACT_DATABASE=$(1) ABSTRACT_DIR=$(CURDIR)/$(2)
	$(call run_stage,huchen_channel,abstract,$(3)_typical) CORNER=TC ABSTRACT_CORNER=typical \
	  ABSTRACT_DATABASE=$(1) ABSTRACT_DIR=$(CURDIR)/$(2)
endef

# Views of the routed partition
views-channel: $(CHANNEL_VIEWS)/huchen_channel.lef

$(CHANNEL_VIEWS)/huchen_channel.lef: $(CHANNEL)/6_final.gds flow/scripts/abstract.tcl
	$(call channel_views,6_final.odb,$(CHANNEL_VIEWS),8_views)

# Views of the partition's clock-tree stage, which let the top build its tree while the partition routes
CTS_VIEWS := $(CHANNEL)/cts_views
cts-views-channel: $(CTS_VIEWS)/huchen_channel.lef

$(CTS_VIEWS)/huchen_channel.lef: $(CHANNEL)/4_cts.odb flow/scripts/abstract.tcl
	$(call channel_views,4_cts.odb,$(CTS_VIEWS),7_cts_views)

# Clock tree, routing and finishing of the top, with the routed partition's views by default.
# TOP_VIEWS=$(CTS_VIEWS) starts the top early; pass it to every later top stage of that build too.
TOP_VIEWS ?= $(CHANNEL_VIEWS)
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.gds

$(TOP)/3_place.odb: $(TOP)/6_detail_place.odb
	cp $(TOP_SDC) $(TOP)/3_place.sdc
	cp $< $@

# The tree and functional repair, then hold repair in shift mode at each corner with the partition's view
# of that corner. The scan inputs' hold binds at the slow corner, where the clock arrives latest. Last,
# hold repair in func mode at the fast corner alone: the tree stage's repair times both corners in one
# session: after run T20's global routing, whose repair ended at +10.0 ps of hold, a probe of its
# database with global routing run again and the fast corner alone loaded read +0.09 ps on
# g_lane[1].u_addr_lane/base[34] (from the clk_cfg settings registers), and run T19 read -22.08 ps on
# such base registers after detailed routing.
$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(TOP_VIEWS)/huchen_channel.lef flow/layout.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/shift_hold.tcl \
  flow/scripts/scan_restitch.tcl flow/scripts/scan_nets.tcl
	$(call late_stage,huchen_ge,$(TOP_SDC)) do-cts
	$(call run_stage,huchen_ge,shift_hold,4_shift_hold_slow) CORNER=WC SIGNOFF_ROLE=slow \
	  SDC_FILE=constraints/huchen_ge.shift.sdc SHIFT_HOLD_MARGIN=10 \
	  ADDITIONAL_LIBS='$$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/$(TOP_VIEWS)/huchen_channel_slow.lib'
	$(call run_stage,huchen_ge,shift_hold,4_shift_hold) CORNER=BC SIGNOFF_ROLE=fast \
	  SDC_FILE=constraints/huchen_ge.shift.sdc SHIFT_HOLD_MARGIN=10 \
	  ADDITIONAL_LIBS='$$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/$(TOP_VIEWS)/huchen_channel_fast.lib'
	$(call run_stage,huchen_ge,shift_hold,4_func_hold_fast) CORNER=BC SIGNOFF_ROLE=fast \
	  SDC_FILE=$(TOP_SDC) SHIFT_HOLD_MARGIN=10 \
	  ADDITIONAL_LIBS='$$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/$(TOP_VIEWS)/huchen_channel_fast.lib'

# Global routing, a stage of its own with its database, to judge the tree and the grid before detailed
# routing; detailed routing, fill and the ECOs start from it
grt-top: $(TOP)/5_1_grt.odb

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/scripts/grt_pre.tcl
	$(call late_stage,huchen_ge,$(TOP_SDC)) do-5_1_grt

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb flow/scripts/eco_vt.tcl flow/scripts/eco_slew_report.tcl flow/scripts/eco_grid.tcl flow/scripts/grid_top.tcl flow/scripts/net_names.tcl
	$(call late_stage,huchen_ge,$(TOP_SDC)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(NET_NAMES_TOP)
	$(ECO_VT_TOP)
	$(ECO_GRID_TOP)

# Post-route slew and hold ECO of the top with buffers (flow/scripts/eco_hold_top.tcl): slew at SS and
# shift-mode hold at SS, where run S18 read the clk_cfg registers' inputs 28.3 ps short, on the wires
# extracted in a session of their own; only the changed nets are routed again. A run that stops on pins
# without access point lists them for the next, which frees the wires around them: three runs at most.
# It is not in the build: on run T7b it placed 41 buffers and resized 8 cells, and its incremental
# detailed routing of 897 nets took about 48 minutes and 31 GB for a first pass that left 6,882 violations, and
# was stopped in its second pass (runs/t7_top_new_rtl.rst). Run it as 'make eco-hold-top', then
# 'make eco-vt-top eco-grid-top', on a routed top. A new run removes the list of pins first.
ECO_HOLD_STAGE = $(call run_stage,huchen_ge,eco_hold_top,5_4b_eco_hold) CORNER=WC SIGNOFF_ROLE=slow \
  SDC_FILE=constraints/huchen_ge.shift.sdc ECO_HOLD_MARGIN=8 ECO_HOLD_SLEW_MARGIN=10 ECO_HOLD_CAP_MARGIN=10 \
  ECO_HOLD_HALO_UM=1.0 ECO_HOLD_RETRY_HALO_UM=3.0 $(call top_view_libs,slow) $(huchen_ge_LATE)
ECO_HOLD_TOP = $(call eco_vt_top_stage,5_4_eco_vt_extract_hold,WC,slow,$(TOP_SDC),extract) && \
  { $(ECO_HOLD_STAGE) || $(ECO_HOLD_STAGE) || $(ECO_HOLD_STAGE); }

eco-hold-top:
	rm -f $(TOP)/objects/eco_hold_access.txt
	$(ECO_HOLD_TOP)

# Post-route ECO of the top by threshold-voltage swaps, as the partition's, one corner a session with the
# partition's view of that corner: the clk_cfg root's delay chain stepped to faster twins for the
# shift-mode hold into the clk_cfg registers at SS (five steps at most: each takes about 1.8 ps from
# the cfg_rdata outputs' 15.1 ps of hold at FF, run Q1, and a sixth moved the mean scan_clk arrival
# and took 2.6 ps from scan_in[16]'s hold at FF, run T7g's first try), the drivers of pins over the slew limit
# at SS stepped to faster twins, hold in shift mode at FF (writing the
# hold buffers' room), hold in func mode at FF (run T19 read -22.08 ps there on the address lanes'
# base registers after the first pass, with no session to mend it), the room in
# func mode at FF, hold in func mode at SS, then setup in func mode
# at SS in three passes (a pass walks each missing endpoint's worst paths in turn, and steps a cell one
# threshold a walk; run T7d's second pass, which walked one path an endpoint, left a
# clock-gate enable 3.2 ps short after one step), hold in shift mode at SS (run S14 read
# -6.1 ps there), then reports of hold at FF in both modes. Swaps reach only the top's own cells: a path
# between a top port and a partition pin has none.
top_view_libs = ADDITIONAL_LIBS='$$(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(CURDIR)/$(TOP_VIEWS)/huchen_channel_$(1).lib'
eco_vt_top_stage = $(call run_stage,huchen_ge,eco_vt,$(1)) CORNER=$(2) SIGNOFF_ROLE=$(3) SDC_FILE=$(4) ECO_VT_MODE=$(5) \
  $(call top_view_libs,$(3))
# Hold buffers on missing setup paths may step to faster twins where both fast-corner sessions left them
# at least 30 ps of hold slack, 10 ps less for each one already swapped on the path (flow/scripts/eco_vt.tcl)
ECO_VT_ROOM = ECO_VT_ROOM_IN="$(TOP)/objects/hold_room_shift.txt $(TOP)/objects/hold_room_func.txt" \
  ECO_VT_ROOM_PS=30 ECO_VT_ROOM_STEP_PS=10
# One pass of the chain; $(1) is appended to each log name
eco_vt_top_chain = $(call eco_vt_top_stage,5_4_eco_vt_extract$(1),WC,slow,$(TOP_SDC),extract) && \
  $(call eco_vt_top_stage,5_4a_eco_vt_chain$(1),WC,slow,constraints/huchen_ge.shift.sdc,chain) ECO_VT_HOLD_MARGIN=8 \
    ECO_VT_CHAIN='clk_cfg_root_delay*' ECO_VT_CHAIN_STEPS=5 && \
  $(call eco_vt_top_stage,5_4c_eco_vt_slew$(1),WC,slow,$(TOP_SDC),slew) && \
  $(call eco_vt_top_stage,5_5_eco_vt_shift$(1),BC,fast,constraints/huchen_ge.shift.sdc,hold) ECO_VT_HOLD_MARGIN=8 \
    ECO_VT_ROOM_OUT=$(TOP)/objects/hold_room_shift.txt && \
  $(call eco_vt_top_stage,5_5b_eco_vt_hold_fast$(1),BC,fast,$(TOP_SDC),hold) ECO_VT_HOLD_MARGIN=8 && \
  $(call eco_vt_top_stage,5_5a_eco_vt_room$(1),BC,fast,$(TOP_SDC),report) ECO_VT_ROOM_OUT=$(TOP)/objects/hold_room_func.txt && \
  $(call eco_vt_top_stage,5_5_eco_vt_hold_slow$(1),WC,slow,$(TOP_SDC),hold) ECO_VT_HOLD_MARGIN=4 && \
  $(call eco_vt_top_stage,5_6_eco_vt_func$(1),WC,slow,$(TOP_SDC),func) ECO_VT_SETUP_MARGIN=8 $(ECO_VT_ROOM) && \
  $(call eco_vt_top_stage,5_6b_eco_vt_func$(1),WC,slow,$(TOP_SDC),func) ECO_VT_SETUP_MARGIN=8 $(ECO_VT_ROOM) && \
  $(call eco_vt_top_stage,5_6d_eco_vt_func$(1),WC,slow,$(TOP_SDC),func) ECO_VT_SETUP_MARGIN=8 $(ECO_VT_ROOM) && \
  $(call eco_vt_top_stage,5_6c_eco_vt_shift_slow$(1),WC,slow,constraints/huchen_ge.shift.sdc,hold) ECO_VT_HOLD_MARGIN=4 && \
  $(call eco_vt_top_stage,5_7_eco_vt_report$(1),BC,fast,$(TOP_SDC),report) && \
  $(call eco_vt_top_stage,5_8_eco_vt_report$(1),BC,fast,constraints/huchen_ge.shift.sdc,report)
# The stage runs the chain again until a pass makes no swap, at most ECO_VT_PASSES times, at the build's
# fixed thread count. Runs T7d to T7g were such passes run by hand after the route stage.
ECO_VT_TOP = for pass in $$(seq 1 $(ECO_VT_PASSES)); do \
    $(call eco_vt_top_chain,_$$pass) || exit 1; \
    swaps=$$(cat $(TOP)/logs/5_*eco_vt*_$$pass.log | \
      awk '/^ECO threshold swaps in/ {sub(",", "", $$7); total += $$7} END {print total + 0}'); \
    echo "ECO pass $$pass: $$swaps threshold swaps"; \
    [ "$$swaps" -gt 0 ] || break; \
  done

eco-vt-top:
	$(ECO_VT_TOP)

# Nets that share an instance's name get their own before extraction (flow/scripts/net_names.tcl)
NET_NAMES_TOP = $(call run_stage,huchen_ge,net_names,5_3b_net_names)

net-names-top:
	$(NET_NAMES_TOP)

# Post-route grid ECO of the top: the wide M7 straps that the top was routed with become groups of straps
# within the deck's 640 nm, inside the same footprint (flow/scripts/eco_grid.tcl)
ECO_GRID_TOP = $(call run_stage,huchen_ge,eco_grid,5_9_eco_grid)

eco-grid-top:
	$(ECO_GRID_TOP)

# Post-route clock ECO of the top: clock nets with sinks slower than 50 ps at TT (the limit is 60) get
# clones of their buffer for compact groups of sinks (flow/scripts/eco_clock.tcl), on the threshold
# ECO's extracted wires; the threshold chain then runs again on the new arrivals. It is not in the build:
# on run T5b it placed 213 clones, and its incremental detailed routing took 33 minutes and 38 GB for a
# first pass that left 5,443 violations, and was stopped in its second pass (runs/t5b_top_eco.rst).
ECO_CLOCK_TOP = $(call run_stage,huchen_ge,eco_clock,5_10_eco_clock) CORNER=TC SIGNOFF_ROLE=typical SDC_FILE=$(TOP_SDC) \
  ECO_CLOCK_SLEW_PS=50 ECO_CLOCK_SPAN_UM=40 ECO_CLOCK_GROUP=16 $(call top_view_libs,typical) $(huchen_ge_LATE)

eco-clock-top:
	$(ECO_CLOCK_TOP)
	$(call eco_vt_top_chain,_after_clock)

$(TOP)/6_final.gds: $(TOP)/5_route.odb $(CHANNEL)/6_final.gds
	$(call late_stage,huchen_ge,$(TOP_SDC)) do-finish
	$(call late_stage,huchen_ge,$(TOP_SDC)) do-gds

# Landing checks: partition through global placement
ci-flow: $(CHANNEL)/5_global_place.odb
	status=0; \
	$(call run_stage,huchen_channel,ci_checks,ci_checks) CHECK_DATABASE=5_global_place.odb CHECK_LEGALIZE=1 || status=1; \
	python3 flow/check_floorplan.py --selftest --level huchen_channel --database $(CHANNEL)/5_global_place.odb || status=1; \
	exit $$status

check-floorplan: $(CHANNEL)/6_detail_place.odb
	python3 flow/check_floorplan.py --level huchen_channel --database $<

clean-channel:
	rm -rf $(CHANNEL)

# top, with the partitions as blocks
synth-top: $(TOP)/1_synth.odb
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
scan-top: $(TOP)/4_scan.odb
gplace-top: $(TOP)/5_global_place.odb
place-top: $(TOP)/6_detail_place.odb

TOP_SDC := $(or $(huchen_ge_SDC),constraints/huchen_ge.func.sdc)

$(TOP)/1_synth.odb: $(TOP_RTL) $(CHANNEL)/huchen_channel.lef flow/huchen_ge/config.mk flow/synth.tcl
	$(ORFS) $(call level_args,huchen_ge) synth

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(TOP_SDC) flow/scripts/floorplan_top.tcl flow/scripts/load.tcl
	$(call run_stage,huchen_ge,floorplan_top,2_floorplan)

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/scripts/pdn_top.tcl
	$(call run_stage,huchen_ge,pdn_top,3_pdn)

$(TOP)/4_scan.odb: $(TOP)/3_pdn.odb flow/scripts/scan_swap.tcl
	$(call run_stage,huchen_ge,scan_swap,4_scan)

$(TOP)/5_global_place.odb: $(TOP)/4_scan.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl
	$(call run_stage,huchen_ge,global_place,5_global_place)

$(TOP)/6_detail_place.odb: $(TOP)/5_global_place.odb flow/scripts/detail_place.tcl
	$(call run_stage,huchen_ge,detail_place,6_detail_place)

# Pictures of the routed levels
image-route-channel: $(CHANNEL)/6_final.gds
	mkdir -p runs
	$(call run_stage,huchen_channel,image,image_route) IMAGE_DATABASE=6_final.odb \
	  IMAGE_FILE=$(CURDIR)/runs/huchen_channel_route.png IMAGE_WIDTH=480

# The top's is the finishing stage's routing picture, scaled down by ImageMagick: the project's picture
# script draws the top's M8 and M9 straps over everything, since outside the GUI it cannot hide layers
image-route-top: $(TOP)/6_final.gds
	mkdir -p runs
	convert $(TOP)/reports/final_routing.webp.png -resize 1400x $(CURDIR)/runs/huchen_ge_route.png

image-top: $(TOP)/6_detail_place.odb
	mkdir -p runs
	$(call run_stage,huchen_ge,image,image) IMAGE_DATABASE=6_detail_place.odb \
	  IMAGE_FILE=$(CURDIR)/runs/huchen_ge_place.png IMAGE_WIDTH=1400

clean-top:
	rm -rf $(TOP)

# Single-cycle loops and channel outputs at placement
loops-channel: $(CHANNEL)/6_detail_place.odb flow/scripts/loops.tcl
	$(call run_stage,huchen_channel,loops,loops) LOOPS_DATABASE=6_detail_place.odb
	grep '^LOOP' $(CHANNEL)/logs/loops.log

loops-top: $(TOP)/6_detail_place.odb flow/scripts/loops.tcl
	$(call run_stage,huchen_ge,loops,loops) LOOPS_DATABASE=6_detail_place.odb
	grep '^LOOP' $(TOP)/logs/loops.log

# Date each unchanged source by its last commit, so that only changed content rebuilds
restamp:
	bash flow/restamp.sh

# Skew schedule of the routed partition: each offset's worst slack with and without it, at SS
schedule-channel: $(CHANNEL)/6_final.gds
	$(ORFS) $(call level_args,huchen_channel) CORNER=WC SIGNOFF_ROLE=slow RUN_SCRIPT=checks/layout/schedule_slack.tcl \
	  RUN_LOG_NAME_STEM=schedule_slack LEVEL=huchen_channel DATABASE=$(CHANNEL)/6_final.odb \
	  SPEF=$(CHANNEL)/6_final.spef SDC=$(CHANNEL_SDC) SCHEDULE=checks/layout/skew_schedule.txt run

# Both levels to GDS, the sign-off command on each and the project's own checks
signoff:
	bash flow/signoff.sh

# Test command: what continuous integration runs
ci:
	bash flow/ci.sh

# Cells, flops and area of each unit from both levels' synthesized netlists, written into the
# specification (Size by unit). The sources name what each netlist was synthesized from.
UNIT_CHANNEL_NETLIST ?= $(CHANNEL)/1_2_yosys.v
UNIT_TOP_NETLIST     ?= $(TOP)/1_2_yosys.v
UNIT_CHANNEL_VIEW    ?= $(CHANNEL)/huchen_channel_slow.lib
UNIT_CHANNEL_SOURCE  ?= commit $(shell git rev-parse --short HEAD)
UNIT_TOP_SOURCE      ?= commit $(shell git rev-parse --short HEAD)
UNIT_BREAKDOWN = python3 flow/unit_breakdown.py --platform $(FLOW_HOME)/platforms/asap7 --unread --spec doc/specification.rst

.PHONY: unit-breakdown
unit-breakdown:
	python3 flow/unit_breakdown.py --selftest
	$(UNIT_BREAKDOWN) --name huchen_channel --source "$(UNIT_CHANNEL_SOURCE)" $(UNIT_CHANNEL_NETLIST)
	$(UNIT_BREAKDOWN) --name huchen_ge --source "$(UNIT_TOP_SOURCE)" --block $(UNIT_CHANNEL_VIEW) \
	  --split u_request_xbar --split u_return_xbar $(UNIT_TOP_NETLIST)

# Views of both levels, the skew schedule document and the checks of both, from the final databases.
# They read the finished levels and build neither; the runs that made the databases are named here.
VIEWS        := $(BUILD)/views
VIEWS_RUNS   ?= huchen_channel=C6 huchen_ge=T7g
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
SCHEDULE_DIR := $(VIEWS)/schedule

.PHONY: views views-channel-own views-top skew-schedule schedule-selftest

views_tag = $(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))
# Liberty of the level's sessions: the top reads the partition's views, as its flow and sign-off do
views_libs = $(if $(filter huchen_ge,$(1)),$(call top_view_libs,$(2)))
# The files of one level's views
view_files = $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).gds \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef \
               $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(corner).$(mode).sdc))

# One corner a session: the func session writes Liberty, SPEF and func constraints, and at SS the LEF and
# netlist too; the shift session writes the shift constraints on that SPEF
define view_corner
$(VIEWS)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/6_final.odb flow/scripts/views_write.tcl constraints/$(1).func.sdc
	$(ORFS) $(call level_args,$(1)) CORNER=$(call views_tag,$(2)) SIGNOFF_ROLE=$(2) $$(call views_libs,$(1),$(2)) \
	  RUN_SCRIPT=flow/scripts/views_write.tcl RUN_LOG_NAME_STEM=views_$(2)_func VIEWS_MODE=func \
	  VIEWS_DIR=$(CURDIR)/$(VIEWS)/$(1) VIEWS_DATABASE=$(BUILD)/$(1)/6_final.odb VIEWS_SDC=constraints/$(1).func.sdc run

$(VIEWS)/$(1)/$(1)_$(2).spef $(VIEWS)/$(1)/$(1)_$(2).func.sdc: $(VIEWS)/$(1)/$(1)_$(2).lib

$(VIEWS)/$(1)/$(1)_$(2).shift.sdc: $(VIEWS)/$(1)/$(1)_$(2).lib constraints/$(1).shift.sdc constraints/shift_crossings.tcl
	$(ORFS) $(call level_args,$(1)) CORNER=$(call views_tag,$(2)) SIGNOFF_ROLE=$(2) $$(call views_libs,$(1),$(2)) \
	  RUN_SCRIPT=flow/scripts/views_write.tcl RUN_LOG_NAME_STEM=views_$(2)_shift VIEWS_MODE=shift \
	  VIEWS_DIR=$(CURDIR)/$(VIEWS)/$(1) VIEWS_DATABASE=$(BUILD)/$(1)/6_final.odb VIEWS_SDC=constraints/$(1).shift.sdc run
endef

define view_level
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(1),$(corner))))

$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v: $(VIEWS)/$(1)/$(1)_slow.lib

# The finishing stage writes the GDS with the database, merged with the cells' and partitions' layouts
$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.odb
	mkdir -p $(VIEWS)/$(1)
	cp $(BUILD)/$(1)/6_final.gds $$@

# Read every view back once: the abstract and Liberty in OpenROAD, the netlist, parasitics and
# constraints of each corner in OpenSTA, the GDS in KLayout
$(VIEWS)/$(1)/readback.log: $(call view_files,$(1)) flow/scripts/views_read.tcl flow/scripts/views_link.tcl flow/scripts/views_gds.py
	set -o pipefail; status=0; \
	$(ORFS) $(call level_args,$(1)) CORNER=WC SIGNOFF_ROLE=slow RUN_SCRIPT=flow/scripts/views_read.tcl \
	  RUN_LOG_NAME_STEM=views_readback VIEWS_DIR=$(CURDIR)/$(VIEWS)/$(1) VIEW_CORNERS="$(VIEW_CORNERS)" run || status=1; \
	cp $(BUILD)/$(1)/logs/views_readback.log $$@.part; \
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_LEVEL=$(1) VIEWS_CORNER=$$$$corner VIEWS_DIR=$(VIEWS)/$(1) VIEW_MODES="$(VIEW_MODES)" \
	    VIEWS_PARTITION_DIR=$(VIEWS)/huchen_channel PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    sta -no_splash -exit flow/scripts/views_link.tcl 2>&1 | tee -a $$@.part || status=1; done; \
	klayout -b -r flow/scripts/views_gds.py -rd gds=$(VIEWS)/$(1)/$(1).gds -rd lef=$(VIEWS)/$(1)/$(1).lef \
	  -rd cell=$(1) 2>&1 | tee -a $$@.part || status=1; \
	if [ $$$$status -ne 0 ]; then echo "FAIL views read-back $(1): see $$@.part"; exit 1; fi
	mv $$@.part $$@
endef

$(eval $(call view_level,huchen_channel))
$(eval $(call view_level,huchen_ge))

# The partition views that the top's flow and sign-off read against the partition's own
$(VIEWS)/partition_compare.log: $(VIEWS)/huchen_channel/readback.log flow/scripts/views_compare.py
	python3 flow/scripts/views_compare.py --used $(CHANNEL_VIEWS) --own $(VIEWS)/huchen_channel \
	  --corners "$(VIEW_CORNERS)" | tee $@.part
	mv $@.part $@

views-channel-own: $(VIEWS)/huchen_channel/readback.log
views-top: $(VIEWS)/huchen_ge/readback.log
views: $(VIEWS)/huchen_channel/readback.log $(VIEWS)/partition_compare.log $(VIEWS)/huchen_ge/readback.log

# Skew schedule: one session a level and corner; a session that breaks the schedule's rules still
# writes its results, which end with END, and the document lists the broken rules and fails
schedule_session = $(ORFS) $(call level_args,$(1)) CORNER=$(call views_tag,$(2)) SIGNOFF_ROLE=$(2) \
  $(call views_libs,$(1),$(2)) RUN_SCRIPT=checks/layout/schedule_slack.tcl RUN_LOG_NAME_STEM=schedule_$(2)$(3) \
  LEVEL=$(1) DATABASE=$(BUILD)/$(1)/6_final.odb SPEF=$(BUILD)/$(1)/6_final.spef SDC=constraints/$(1).func.sdc \
  SCHEDULE=checks/layout/skew_schedule.txt SCHEDULE_TOML=signoff/$(1).toml PARTITION_LATENCY=$(CURDIR)/$(TOP_VIEWS)

define schedule_level
$(SCHEDULE_DIR)/$(1)_slow.tsv: $(BUILD)/$(1)/6_final.odb checks/layout/schedule_slack.tcl checks/layout/skew_schedule.txt signoff/$(1).toml
	mkdir -p $(SCHEDULE_DIR)
	-$$(call schedule_session,$(1),slow) SCHEDULE_OUT=$(CURDIR)/$$@.part run
	grep -q '^END' $$@.part && mv $$@.part $$@

$(SCHEDULE_DIR)/$(1)_fast.tsv: $(SCHEDULE_DIR)/$(1)_slow.tsv
	-$$(call schedule_session,$(1),fast) SCHEDULE_OUT=$(CURDIR)/$$@.part SCHEDULE_GROUPS=$(CURDIR)/$$< run
	grep -q '^END' $$@.part && mv $$@.part $$@
endef

$(eval $(call schedule_level,huchen_channel))
$(eval $(call schedule_level,huchen_ge))

skew-schedule: $(foreach level,huchen_channel huchen_ge,$(SCHEDULE_DIR)/$(level)_slow.tsv $(SCHEDULE_DIR)/$(level)_fast.tsv)
	python3 flow/scripts/skew_schedule_doc.py --results $(SCHEDULE_DIR) \
	  --database huchen_channel=$(CHANNEL)/6_final.odb --database huchen_ge=$(TOP)/6_final.odb \
	  $(foreach run,$(VIEWS_RUNS),--run $(run)) --output doc/skew_schedule.rst

# The schedule check on a partition whose registers behind the data inputs run 200 ps late
schedule-selftest:
	$(call schedule_session,huchen_channel,slow,_selftest) SCHEDULE_SELFTEST=1 run
