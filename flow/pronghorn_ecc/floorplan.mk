FLOORPLAN_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../scripts)

# OUTLINE
# Core is 4,920 sites by 615 rows, for 8,522 um2 of cells in all levels and 12,640 um2 of
# SRAM at 48%. Margins are 8.64 and 5.40 um, in the ratio of the die.
export DIE_AREA  = 0 0 282.96 176.85
export CORE_AREA = 8.64 5.40 274.32 171.45

# MACROS
# Halos are whole sites and rows. Back sides of paired SRAMs abut, and each pair shares a
# pin channel of 280 sites. The patterns take the page and bank of an SRAM from its
# instance name.
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_SCRIPTS)/floorplan_pronghorn_ecc.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 1.08 1.08
export SRAM_PIN_CHANNEL    = 15.12
export SRAM_ROW_OFFSET     = 19.98
export SRAM_PAGE_PATTERN   = (?:pages|redundancy)\D*(\d+)
export SRAM_BANK_PATTERN   = banks\D*(\d+)
export LANE_COLUMN_GAP     = 15.12
export LANE_ROW_GAP        = 8.1

# PLACEMENT
export PLACE_DENSITY = 0.55

# PINS
export IO_CONSTRAINTS = $(FLOORPLAN_SCRIPTS)/io_pronghorn_ecc.tcl

# POWER
export PDN_TCL = $(FLOORPLAN_SCRIPTS)/pdn_pronghorn_ecc.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
