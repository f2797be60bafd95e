# ndola_corr: the top, with eight corr_partition instances around a central spine

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/ndola_corr
PARTITION := $(abspath $(WORK_HOME)/../corr_partition/views)

export DESIGN_NAME = ndola_corr
export DESIGN_NICKNAME = ndola_corr
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ndola_corr/flow.sdc
ifeq ($(FLOW_VARIANT),eco)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ndola_corr/eco.sdc
endif

# The hardened partition: its abstract and one timing model per corner
ifneq ($(PARTITION_VIEWS),none)
export ADDITIONAL_LEFS = $(PARTITION)/corr_partition.lef
export ADDITIONAL_LIBS = $(PARTITION)/corr_partition_slow.lib
LEVEL_SLOW_LIBS = $(PARTITION)/corr_partition_slow.lib
LEVEL_FAST_LIBS = $(PARTITION)/corr_partition_fast.lib
LEVEL_TYP_LIBS = $(PARTITION)/corr_partition_typ.lib
endif

# Without views (PARTITION_VIEWS = none) the partition is a black box with its RTL's ports.
# That netlist serves sign-off's early check before the partition is built, and goes no
# further than synthesis.
ifeq ($(PARTITION_VIEWS),none)
export VERILOG_FILES += $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
export SYNTH_BLACKBOXES = corr_partition
endif

include $(PROJECT_ROOT)/flow/common/settings.mk

# Floorplan
# Two rows of four partitions (108.5 x 162.75 um) with 12 um channels between them and to the
# die edge, facing a 40 um spine: 12 + 4 x 108.5 + 3 x 12 + 12 = 494 um wide and
# 12 + 2 x 162.75 + 40 + 12 = 389.5 um tall. The partitions' origins sit on the 0.048 um track
# grid, so the inner channels come out at 11.98 um and the die is 493.92 um wide, which leaves
# 11.98 um at the east edge too.
export PARTITION_CHANNEL = 12
export SPINE_HEIGHT = 40
export DIE_AREA = 0 0 493.92 389.5
export CORE_AREA = 1.08 1.08 492.84 388.42
export FOOTPRINT_TCL = $(LEVEL_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.5
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_PLAN = core_clk 96 23 ring_clk 119 1

# Clock tree
# The stock tree builds the top's register tree only. The partitions' clock pins and the
# tracking port registers hang on a structure of our own, set up around it.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# A hold cell's delay at SS grows with its input edge far more than a buffer's, and the clock
# tree stage reads edges on placement estimates. In T21 a tracking path with two HB4xp67 read
# +22 ps there and -18.7 ps at sign-off, so hold cells on paths below 60 ps of setup slack
# turn back into buffers.
export HOLD_RESCUE_SLACK = 60

# Routing
export MAX_ROUTING_LAYER = M7

# ECO on the routed database
# Hold is repaired to 8 ps on the extracted wires, since the partitions' views still read hold
# across their edge about 4 ps better than flat timing.
export ECO_HOLD_MARGIN = 8
# Setup is repaired to 20 ps, above release 1.0's +16.0 ps at sign-off. At 5 ps the threshold
# swaps stopped in T24 once the worst path read +6.54 ps (tracking/read_pointer[0] into
# tracking/head_data[63]), whose slowest stages (an OA22x2 and an AND5x1 at RVT, a BUFx2 and a
# BUFx5 at LVT) kept their flavours, and sign-off read the same +6.5 ps.
export ECO_SETUP_MARGIN = 20
# Paths still below 3 ps of hold once the repair is routed and extracted get hold pads
export ECO_HOLD_PADS = $(LEVEL_DIR)/hold_pads.tcl
export ECO_HOLD_PAD_THRESHOLD = 3
