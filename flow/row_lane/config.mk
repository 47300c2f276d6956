PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME  = row_lane
export PLATFORM     = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# SOURCES
export VERILOG_FILES      := $(shell python3 $(PROJECT_DIR)/flow/scripts/design_files.py $(PROJECT_DIR)/designs/row_lane.json)
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/flow/constraints/row_lane.sdc
export PRONGHORN_SDC       = $(SDC_FILE)

# FLOORPLAN
FLOORPLAN_MK ?= $(PROJECT_DIR)/flow/row_lane/floorplan.mk
include $(FLOORPLAN_MK)

# SYNTHESIS
# No adder map, because the stock one uses the barred HAxp5, and no generic ABC pass, so that
# mapping is left to ABC's speed script against the slow corner at 943 ps.
export CORNER                  = WC
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE         :=
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The lane maps to LVT and RVT only. With SLVT allowed it took 39% SLVT for 22 ps of placed
# slack, which put the whole design over the specification's 32%.
export ASAP7_USE_VT = LVT RVT

# TIMING CORNERS
# The typical corner is read only to write the lane's typical view for sign-off.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# SCAN
export POST_FLOORPLAN_TCL            = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS             = core_clk

# SUPPLY PINS OF NEW CELLS
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl

# CLOCK TREE
# Timing repair after the tree runs in the hook, once the SDC has been read again
# with the tree built, so that port budgets count from the real clock arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 20

# STAGE MARGINS
# Setup slack that each stage repairs to, in ps; the floorplan repair takes the placement
# margin. The basis is in the correlation notes: over the lane's 1,000 worst endpoints,
# with the fitted layer RC, global-route slack was up to 31 ps optimistic against sign-off
# (7 ps keeps it within 25) and post-tree slack up to 65 ps (41 ps). Placement read up to
# 197 ps optimistic, all of it at inputs that take hold buffers at the tree, which the
# tree-stage repair covers, so placement keeps 50 ps.
export SETUP_SLACK_MARGIN   = 50
export CTS_SETUP_MARGIN     = 41
export GRT_SETUP_MARGIN     = 7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
