# Channel partition configuration

export DESIGN_NAME     = huchen_channel
export DESIGN_NICKNAME = huchen_channel
export PLATFORM        = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard rtl/channel/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE      ?= constraints/huchen_channel.func.sdc

# memories from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis at the slow corner
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT            = flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# clock gates inferred for register banks of at least this many flops
export CLOCK_GATE_MIN_FLOPS = 16

# floorplan: the partition's share of the 3.5:1 die
export FLOOR_UTILIZATION = 54
# the outline at RTL freeze (runs C6 and C7), which FLOOR_UTILIZATION gave the frozen RTL
export PARTITION_OUTLINE = 99.36 136.62
export DIE_ASPECT        = 3.5
export PARTITION_COUNT   = 8
export CHANNEL_WIDTH     = 10
export STRIP_HEIGHT      = 110
export MACRO_HALO_X      = 2.16
export MACRO_HALO_Y      = 1.08

# power grid and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export GRID_PIN_LAYER    = M6

# placement
export PLACE_DENSITY = 0.80

# scan: clock, scan_in indices and the edge that their pins are on
export SCAN_CHAINS = clk_core:0:north clk_ch:1:south
