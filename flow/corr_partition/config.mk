# corr_partition: the correlator partition, hardened once and placed eight times

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/corr_partition

export DESIGN_NAME = corr_partition
export DESIGN_NICKNAME = corr_partition
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/corr_partition/flow.sdc
# The ECO's own constraints, but not for the views that it writes for the top
ifeq ($(FLOW_VARIANT)$(ABSTRACT_CORNER),eco)
export SDC_FILE = $(PROJECT_ROOT)/constraints/corr_partition/eco.sdc
endif

include $(PROJECT_ROOT)/flow/common/settings.mk

# Floorplan
# A 1:1.5 rectangle whose short north edge faces the spine, sized for 46% utilization of
# cells after scan replacement plus macros over the core. After scan replacement the netlist
# has 5,751 um2 of cells (6,834 scan flops), and the macros take 2,047 um2. At 46% that
# needs 16,950 um2 of core: 106.3 x 160.5 um inside a 1.08 um margin.
export DIE_AREA = 0 0 108.5 162.75
export CORE_AREA = 1.08 1.08 107.42 161.67
export FOOTPRINT_TCL = $(LEVEL_DIR)/io.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_PLAN = core_clk 0 12

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# Routing
export MAX_ROUTING_LAYER = M6

# ECO on the routed database
# Without a margin the ECO repairs only hold that it made worse, and P20 ended at -2.0 ps at SS.
export ECO_HOLD_MARGIN = 5
