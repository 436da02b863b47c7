# ---------------------------------------------------------------------------
# config_1000.mk
# Top layout settings of the 1.0 GHz grade
# ---------------------------------------------------------------------------

TOP_NETLIST       ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/1000/synth/drumlin_fpu/drumlin_fpu.v)
LANE_ABSTRACT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/1000/fpu_lane/views)
LANE_GDS          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../../build/1000/fpu_lane/final.gds)

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export SDC_FILE = $(REPO_DIR)/constraints/drumlin_fpu_1000.sdc

# SLVT cells are read too, for the cells that the layout assigns by name
export ASAP7_USE_VT = RVT LVT SLVT

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL = $(TOP_CONFIG_DIR)/place_pre_1000.tcl

# Spare cell groups, every register within 30 um of one
export POST_GLOBAL_PLACE_TCL = $(TOP_CONFIG_DIR)/place_post_1000.tcl
export SPARE_REACH_UM        = 30

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Setup alone is repaired at global route (grt_post_1000.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_CONFIG_DIR)/grt_post_1000.tcl

# Slew and load repaired once more on the routed wires
export POST_DETAIL_ROUTE_TCL = $(TOP_CONFIG_DIR)/route_post_1000.tcl
