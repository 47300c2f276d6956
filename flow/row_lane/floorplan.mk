FLOORPLAN_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../scripts)

# OUTLINE
# Core is 1,131 sites by 108 rows, sized for 1,064 um2 of placed cells and taps at 60%.
export DIE_AREA  = 0 0 62.154 30.24
export CORE_AREA = 0.54 0.54 61.614 29.70

# PLACEMENT
export PLACE_DENSITY = 0.68

# PINS
# Pins stay on M4 and M5 so that the abstract blocks nothing above M5 but the supply.
export IO_CONSTRAINTS = $(FLOORPLAN_SCRIPTS)/io_row_lane.tcl
export IO_PLACER_H    = M4
export IO_PLACER_V    = M5
# One track of the spread M5 grid keeps the pins 0.096 um apart, as two tracks of the platform
# grid did. Two tracks would leave no room for the 176 pins at the bottom right.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# POWER
export PDN_TCL = $(FLOORPLAN_SCRIPTS)/pdn_row_lane.tcl

# ROUTING
# M5 tracks at twice the platform pitch. The platform's config.mk sets MAKE_TRACKS after this
# file is read, so the lane's script needs override.
override export MAKE_TRACKS = $(FLOORPLAN_SCRIPTS)/tracks_row_lane.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
