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
# margin. Derived on run r20 with the layer RC of run r20 (resistance fitted to the
# driver-to-load resistance), over the 1,000 endpoints worst at sign-off, as stage less
# sign-off slack: placement mean +50.8 ps (worst +231.1), after the tree +5.5 (worst
# +44.6), global route -1.4 (worst +18.3). Placement and the tree repair to their mean, since
# a later repair takes up the spread. Global route is the last repair and takes its worst:
# a trial at its worst less 25 ps (run r24) repaired to +3.0 ps there and came out at
# -7.7 ps after routing.
export SETUP_SLACK_MARGIN   = 51
export CTS_SETUP_MARGIN     = 6
export GRT_SETUP_MARGIN     = 19
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
