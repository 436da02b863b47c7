# ---------------------------------------------------------------------------
# config.mk
# Layout settings of the drumlin_fpu top level
# ---------------------------------------------------------------------------

TOP_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR       := $(abspath $(TOP_CONFIG_DIR)/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

TOP_NETLIST ?= $(REPO_DIR)/build/synth/drumlin_fpu/drumlin_fpu.v

export PLATFORM            = asap7
export DESIGN_NAME         = drumlin_fpu
export VERILOG_FILES       = $(TOP_NETLIST)
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE            = $(REPO_DIR)/constraints/drumlin_fpu.sdc

# SS corner, RVT and LVT cells
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT

# The hardened lane: its abstract, and its slow timing view once the lane
# flow has written one. Without the view the lanes are timed as black boxes.
LANE_ABSTRACT_DIR ?= $(REPO_DIR)/build/fpu_lane/views
LANE_LEF          ?= $(LANE_ABSTRACT_DIR)/fpu_lane.lef
LANE_LIB          ?= $(wildcard $(LANE_ABSTRACT_DIR)/fpu_lane_slow.lib)

export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_LIB)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The die follows from the lane outline and the channel widths
# (geometry.tcl), and the core stands one row inside it.
export PRE_FLOORPLAN_TCL   = $(TOP_CONFIG_DIR)/floorplan.tcl
export IO_CONSTRAINTS      = $(TOP_CONFIG_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_CONFIG_DIR)/lanes.tcl
export PDN_TCL             = $(TOP_CONFIG_DIR)/pdn.tcl

# Four rows and twenty sites of free space around each lane for access to
# its edge pins
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# lanes.tcl places and fixes the lanes. The macro placer still runs after
# it, and without a halo of its own it adds no soft blockages, which would
# otherwise cover most of the channels.
export MACRO_PLACE_HALO  = 0 0

# M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Ports connect straight to registers, so the flow adds no port buffers
export DONT_BUFFER_PORTS = 1

export PRE_GLOBAL_PLACE_TCL  = $(TOP_CONFIG_DIR)/store_registers.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_CONFIG_DIR)/place_def.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_CONFIG_DIR)/layer_rc.tcl
