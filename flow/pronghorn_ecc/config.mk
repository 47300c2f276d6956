PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME  = pronghorn_ecc
export PLATFORM     = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7

# SOURCES
# row_lane is hardened on its own and read here as a ports-only stub, which the Makefile
# writes before synthesis. Black-boxing its RTL instead leaves a genvar as an instance
# parameter in the netlist, which OpenROAD can't read.
LANE_STUB  = $(PROJECT_DIR)/build/pronghorn_ecc/row_lane_stub.sv
LANE_ONLY  = $(PROJECT_DIR)/rtl/row_lane.sv $(wildcard $(PROJECT_DIR)/rtl/lane_*.sv)
TOP_FILES := $(shell python3 $(PROJECT_DIR)/flow/scripts/design_files.py $(PROJECT_DIR)/designs/pronghorn_ecc.json)
export VERILOG_FILES       = $(filter-out $(LANE_ONLY),$(TOP_FILES)) $(LANE_STUB)
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_BLACKBOXES    = row_lane
export SDC_FILE            = $(PROJECT_DIR)/flow/constraints/pronghorn_ecc.sdc
export PRONGHORN_SDC       = $(SDC_FILE)

# MACROS
LANE_ABSTRACT          = $(PROJECT_DIR)/build/row_lane/abstract
SRAM_LEF               = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB               = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_ABSTRACT)/row_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS  = $(LANE_ABSTRACT)/row_lane.gds

# FLOORPLAN
FLOORPLAN_MK ?= $(PROJECT_DIR)/flow/pronghorn_ecc/floorplan.mk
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

# TIMING CORNERS
# The SRAM has only its typical view, so it stands in both corners with the SDC's 10% derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_ABSTRACT)/row_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_ABSTRACT)/row_lane_fast.lib

# SCAN
# Chains 0 to 6 take core_clk flops and pass through the lanes' own chains; chain 7 takes ch_clk.
export POST_FLOORPLAN_TCL            = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS             = core_clk core_clk core_clk core_clk core_clk core_clk core_clk ch_clk
export SCAN_BLOCK_CHAINS             = row_lane $(PROJECT_DIR)/build/row_lane/results/asap7/row_lane/base/scan_chains.txt

# SUPPLY PINS OF NEW CELLS
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl
export POST_RESIZE_TCL       = $(PROJECT_DIR)/flow/scripts/connect_supplies.tcl

# TEST MODE BUFFERS
# repair_design leaves constant nets alone, and the SDC holds test_mode at 0, so the port's
# 400 um net to the reset bypass and the lanes was never buffered (395 ps at sign-off, r11).
# The resize step lifts the constant, because it repairs slew and load only.
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/pre_resize_pronghorn_ecc.tcl

# CLOCK TREE
# The SRAM and lane clock pins are held off the net while the tree is built, then hung on
# branches of their own (SRAMs early for their hold, lanes early by their insertion). The
# post hook ends with the shared post_cts.tcl. Hold repairs to 10 ps here: nearly every
# endpoint under margin is a scan input fed by its neighbour, and 20 ps ran out of buffers.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/cts_pronghorn_ecc_pre.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/cts_pronghorn_ecc_post.tcl
export HOLD_SLACK_MARGIN      = 10

# The tree builder groups the clock gates in fours within 124 um by default. That left a
# slot gate of readers[0] 156 um from its leaf buffer, at 393 ps on its CLK pin (r11), and
# no later repair looks at a clock net. A 50 um diameter keeps every gate within 68 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -macro_clustering_max_diameter 50 -macro_clustering_size 4

# CLOCK ROUTING
# The first routed tops put 74% of their clock wire on M2 to M4 while the tree had been
# balanced on M5, and the registers spread to 120 ps once extracted. Clock nets now stay on
# M4 and above, and the tree is estimated on M4 and M5. M4 and M5 alone overflowed global
# route by 958 in the lane cluster's central channel.
export CLOCK_ROUTING_LAYERS = M4-M7

# ELECTRICAL MARGINS
# Sign-off of the first routed top found 223 pins over the 320 ps slew limit at SS, on
# nets whose extracted load exceeded the estimate, so repair keeps a margin.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# STAGE MARGINS
# Derived on run r25, the first run built with the resistance fitted on r20, over the 1,000
# endpoints worst after routing, as stage less routed slack before the ECO stage: placement
# mean +154.3 ps, after the tree +122.0, global route +116.1 (worst +182.4). Sign-off's
# reading of the same run is 151.4, 119.3 and 174.4. Placement and the tree repair to their
# mean, and global route, the last repair, to its worst. The global-route figure is large
# because the readers' high-fanout select nets route with far more resistance to their far
# loads than the estimate gives, at the same capacitance.
export SETUP_SLACK_MARGIN   = 154
export CTS_SETUP_MARGIN     = 122
export GRT_SETUP_MARGIN     = 182
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/grt_pronghorn_ecc_pre.tcl
