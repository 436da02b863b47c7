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
