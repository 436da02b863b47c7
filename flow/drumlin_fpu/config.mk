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

# The hardened lane: its abstract and its timing views at both corners
LANE_ABSTRACT_DIR ?= $(REPO_DIR)/build/fpu_lane/views
LANE_LEF          ?= $(LANE_ABSTRACT_DIR)/fpu_lane.lef
LANE_SLOW_LIB     ?= $(LANE_ABSTRACT_DIR)/fpu_lane_slow.lib
LANE_FAST_LIB     ?= $(LANE_ABSTRACT_DIR)/fpu_lane_fast.lib

export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB)

# Setup is repaired at SS and hold at FF
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB)

# The layout takes every input as ideal (no driving cell, 0 ps transition),
# so that hold holds for any driver the chip puts on a pin. Sign-off and
# the hand-off views keep the constraints' BUFx2.
export IDEAL_INPUTS = 1

# The flow drops SDC_FILE after synthesis. The hooks behind the clock tree
# read the constraints again from here.
export TOP_SDC_FILE = $(SDC_FILE)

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
export FASTROUTE_TCL     = $(TOP_CONFIG_DIR)/fastroute.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

# Most ports connect straight to registers or lane pins, so the flow adds
# no port buffers. The few that meet logic get one in place_pre.tcl.
export DONT_BUFFER_PORTS = 1

export PRE_GLOBAL_PLACE_TCL  = $(TOP_CONFIG_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_CONFIG_DIR)/place_post.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_CONFIG_DIR)/place_def.tcl

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# The lanes get their own trunk after the register tree is built, and
# timing is repaired in POST_CTS_TCL once the latencies are balanced and
# the port budgets set against them.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_CONFIG_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_CONFIG_DIR)/cts_post.tcl

# Hold is padded 15 ps past zero at SS and FF, for the difference between
# the router's estimates and extraction, and the input paths 15 ps more.
# With ideal inputs and 15 ps, the load return inputs came out 1 ps short
# at FF and 2.2 ps short at TT once routed, where the load return branch
# clocks their registers late. A 25 ps margin everywhere closed them, but
# put 231 more hold buffers into the foot of the store band, where the
# chip-top revision's moved store wires then did not route.
export HOLD_SLACK_MARGIN = 15
export INPUT_HOLD_MARGIN = 15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(TOP_CONFIG_DIR)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_CONFIG_DIR)/route_post.tcl

# ---------------------------------------------------------------------------
# Reports and GDS
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_CONFIG_DIR)/final_pre.tcl

# The lanes come from their own GDS. Their register-file macros have no
# layout of their own.
LANE_GDS ?= $(REPO_DIR)/build/fpu_lane/final.gds

export ADDITIONAL_GDS  = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
