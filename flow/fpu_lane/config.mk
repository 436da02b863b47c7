# ---------------------------------------------------------------------------
# config.mk
# Layout settings of the fpu_lane partition
# ---------------------------------------------------------------------------

LANE_CONFIG_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR        := $(abspath $(LANE_CONFIG_DIR)/../..)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export PLATFORM            = asap7
export DESIGN_NAME         = fpu_lane
export VERILOG_FILES       = $(REPO_DIR)/build/synth/fpu_lane/fpu_lane.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE            = $(REPO_DIR)/constraints/fpu_lane.sdc

# RVT and LVT cells
export CORNER        = WC
export ASAP7_USE_VT  = RVT LVT

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Setup is repaired at SS and hold at FF. The macro has a typical view only,
# which serves both corners under the SDC's 10% derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The flow drops SDC_FILE after synthesis. The hooks behind the clock tree
# read the constraints again from here.
export LANE_SDC_FILE = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The core holds the cells at 40% of its free area as synthesized, which
# leaves room for scan, repair, hold buffers and the clock tree to end at or
# under 50% after routing. The macros add their own area (floorplan.tcl).
export LANE_SYNTH_UTILIZATION = 0.40

# Margins and halos are 2.16 um, the least common multiple of the 0.27 um
# row and the 0.048 um M4 pitch, so the core and macro edges fall on rows
# and the macros' M4 pins on tracks.
export LANE_CORE_MARGIN = 2.16

# Two stacks of two register-file macros against the west and east edges.
# The channel of two row grid steps between the stacks' top and the north
# edge takes the north pins' buffers and the paths that turn round them.
export LANE_MACRO_NORTH_CHANNEL = 4.32
export MACRO_PLACE_HALO         = 2.16 2.16
export MACRO_ROWS_HALO_X        = 2.16
export MACRO_ROWS_HALO_Y        = 2.16

export PRE_FLOORPLAN_TCL   = $(LANE_CONFIG_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(LANE_CONFIG_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(LANE_CONFIG_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_CONFIG_DIR)/macros.tcl
export PDN_TCL             = $(LANE_CONFIG_DIR)/pdn.tcl

# Pins on M5 along the north and south edges. The clock pin is placed in the
# floorplan step, where IO_PLACER_V is not kept, so it reads its own copy.
export LANE_PIN_LAYER = M5
export IO_PLACER_H    = M4
export IO_PLACER_V    = $(LANE_PIN_LAYER)

# The lane keeps M7 and above free for the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY = 0.60

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_CONFIG_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(LANE_CONFIG_DIR)/place_def.tcl

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# Timing is repaired in POST_CTS_TCL, once the port budgets have been set
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LANE_CONFIG_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(LANE_CONFIG_DIR)/cts_post.tcl

# Hold is padded 15 ps past zero at FF. The lane reads a few ps worse inside
# the top than alone, and the router's estimate is a few ps off extraction.
export HOLD_SLACK_MARGIN = 15

# ---------------------------------------------------------------------------
# Route and finish
# ---------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(LANE_CONFIG_DIR)/grt_post.tcl
export POST_FINAL_REPORT_TCL = $(LANE_CONFIG_DIR)/final_report.tcl

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The register-file macro has no layout of its own
export GDS_ALLOW_EMPTY = fake.*
