# ---------------------------------------------------------------------------
# config_1000.mk
# Lane layout settings of the 1.0 GHz grade
# ---------------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export VERILOG_FILES = $(REPO_DIR)/build/1000/synth/fpu_lane/fpu_lane.v
export SDC_FILE      = $(REPO_DIR)/constraints/fpu_lane_1000.sdc

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The 900 MHz grade's outline
export PRE_FLOORPLAN_TCL = $(LANE_CONFIG_DIR)/floorplan_1000.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Spare cell groups, every register within 20 um of one
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/spares.tcl
export SPARE_REACH_UM        = 20
