# Settings shared by both levels, by stage of the flow. Each level's config.mk includes this
# after its own names.

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(PROJECT_ROOT)/build

# Platform
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/common/set_rc.tcl
export NUM_CORES ?= 4
export OR_SEED = 7

# Memory views of the release, built by flow/common/kit.mk
include $(BUILD)/kit/views.mk
export ADDITIONAL_LEFS += $(KIT_MEMORY_LEFS)
export ADDITIONAL_LIBS += $(KIT_MEMORY_WC_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at WC, the later stages time slow and fast together
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MEMORY_WC_LIBS) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MEMORY_BC_LIBS) $(LEVEL_FAST_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KIT_MEMORY_TC_LIBS) $(LEVEL_TYP_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export CLOCK_GATE_MIN_FLOPS = 4

# Scan
export SCAN_CHAIN_MAX_FLOPS = 600

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# The tree builder gives the root net of every tree a non-default rule, and each clock gate
# starts a tree of its own. Global routing then detoured the gated roots (one cell of 10
# tracks held 204), and their latency rose by about 170 ps over the estimate. The trees are
# built without the rule. CTS_ARGS replaces the stock arguments, so they are repeated.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {$(CTS_BUF_LIST)}

# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so the flow
# repairs hold to 10 ps. The first routed partition lost about 15 ps of setup between global
# route and the extracted final report, so repair aims 20 ps past the limit.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# Slew and load repair aims 20% inside the limits. The first routed partition had 198 pins
# over the 320 ps slew limit at SS, on scan and hold-buffer nets that were inside it at global
# route.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# ECO: registers' clock pins over this slew at the typical corner (ps) get a leaf buffer. The
# clock slew limit of sign-off is 60 ps there; 5 ps are kept for a difference between the
# ECO's extraction and sign-off's (none on T14's worst pin: 70.56 ps in both).
export ECO_CLOCK_SLEW_TARGET = 55
