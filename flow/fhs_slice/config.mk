FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = fhs_slice
export LEVEL_MACROS = fakeram_256x128 fakeram7_256x34

# OUTLINE
export DIE_AREA = 0 0 130.16 102.6
export CORE_AREA = 1.08 1.08 129.08 101.52

# The level above routes over this strip. The spine carries up to 1,024
# returns at any height, about 650 of them on its own tracks, so M5 and M7
# over the strips of two facing slices take the rest, with jogs on M6.
export TOP_ROUTING_STRIPS = E 24 M5 E 24 M6

# PINS
# Controls, beat requests and the clock in the last stretch of the
# middle-channel edge before the hub corner
export HUB_CORNER_SPAN = 12

# POWER GRID
export PDN_M5_PITCH = 1.35

# SRAMS
export PIN_CHANNEL = 12
export TAG_GAP = 2.16

# CLOCK TREE
# Flat across the levels, hold inside the slice reads a few ps worse than in
# the slice alone, where sign-off measured +1.9 ps with a margin of 5.
export HOLD_SLACK_MARGIN = 12

include $(FLOW_DIR)/common/floorplan.mk
include $(FLOW_DIR)/common/place.mk
include $(FLOW_DIR)/common/cts.mk
include $(FLOW_DIR)/common/route.mk
include $(FLOW_DIR)/common/final.mk
