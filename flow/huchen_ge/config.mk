# Top configuration

export DESIGN_NAME     = huchen_ge
export DESIGN_NICKNAME = huchen_ge
export PLATFORM        = asap7

# sources; the partitions enter as hardened blocks
export VERILOG_FILES ?= $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/common/*.v))
export SDC_FILE      ?= constraints/huchen_ge.func.sdc
export PARTITION_DIR ?= build/huchen_channel

# reorder banks from the platform, partitions from their own placement
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PARTITION_DIR)/huchen_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PARTITION_DIR)/huchen_channel_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# synthesis at the slow corner
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ADDER_MAP_FILE          :=
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT            = flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS  = 1111
export CLOCK_GATE_MIN_FLOPS    = 16

# floorplan: partitions in one row on the south edge of a 3.5:1 die
export FLOOR_UTILIZATION = 54
export DIE_ASPECT        = 3.5
export PARTITION_COUNT   = 8
export PARTITION_EDGE_ROWS = 2
export CHANNEL_WIDTH     = 10
export MACRO_HALO_X      = 2.16
export MACRO_HALO_Y      = 1.08
export BANK_GAP          = 6.48
export BANK_PIN_CHANNEL  = 10.8

# scan: clock, scan_in indices and the edge that their pins are on
export SCAN_CHAINS = clk_core:0,1,2:north clk_cfg:3:north
export SCAN_GROUP_BY_CLOCK_NET = 1

# power grid and routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GRID_PIN_LAYER    = M7

# placement: the top's units talk across the strip, so the placer weights the critical nets
export PLACE_DENSITY     = 0.50
export GPL_TIMING_DRIVEN = 1
