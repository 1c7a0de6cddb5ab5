FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = fhs_gather
export LEVEL_MACROS = fakeram_256x64

# OUTLINE
# The core starts at the specification's 62%, as low as the vector stores
# and as wide as its synthesized area then needs (outline.tcl), so the
# outline follows gather's own content and not the slices above it.
export START_UTILIZATION = 0.62
export CORE_MARGIN = 1.08

# POWER GRID
export PDN_M5_PITCH = 1.35

# SRAMS AND PINS
export PIN_CHANNEL = 14
export NORTH_SPAN = 80

# PLACEMENT
# The two 512-bit pixel buses cross the east half of the block to their
# pins on M4 and M6, and the horizontal layers fill first. The placer swells
# cells in crowded places until the routes' demand is 85% of what is there.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85 -routability_inflation_ratio_coef 3

include $(FLOW_DIR)/common/floorplan.mk
include $(FLOW_DIR)/common/place.mk
include $(FLOW_DIR)/common/cts.mk
include $(FLOW_DIR)/common/route.mk
include $(FLOW_DIR)/common/final.mk

# after floorplan.mk, whose hook the outline script sources
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/fhs_gather/outline.tcl
