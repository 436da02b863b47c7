# ---------------------------------------------------------------------------
# grade_1000.mk
# Build settings of the 1.0 GHz grade
# ---------------------------------------------------------------------------

# Included by the Makefile ahead of its own settings, which take these in
# place of the 900 MHz grade's.

GRADE_BUILD  := build/1000
GRADE_SUFFIX := _1000

# Seven threads, so that both grades build side by side on fifteen cores
THREADS ?= 7

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# SLVT cells are read with the others, so that timing sees those the layout
# assigns by name, and are kept from synthesis and the repairs
VTS            := RVT LVT SLVT
GRADE_DONT_USE := *_ASAP7_75t_SL

# The platform adds the fill cells of every threshold voltage read, SLVT
# included: beside an SLVT cell the filler placement needs SLVT fillers
# (DPL-0050 without them).

# ---------------------------------------------------------------------------
# Hook scripts of the grade's own, by level and stage
# ---------------------------------------------------------------------------

GRADE_LANE_FLOORPLAN_HOOKS := flow/fpu_lane/floorplan_1000.tcl
GRADE_LANE_PLACE_HOOKS     := flow/spares.tcl scripts/spare_sites.py
GRADE_TOP_PLACE_HOOKS      := flow/drumlin_fpu/place_pre_1000.tcl flow/drumlin_fpu/pin_cells_1000.tcl \
                              flow/drumlin_fpu/place_post_1000.tcl flow/spares.tcl scripts/spare_sites.py
GRADE_TOP_GRT_HOOKS        := flow/drumlin_fpu/grt_post_1000.tcl
GRADE_ROUTED_HOLD          := flow/drumlin_fpu/routed_hold.tcl flow/extract_routed.tcl
GRADE_TOP_ROUTE_HOOKS      := flow/drumlin_fpu/route_post_1000.tcl $(GRADE_ROUTED_HOLD)

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------

# The chip-top revision starts from the metal-only revision, the grade's
# latest taped-out base
ECO_START_RESULTS = $(CURDIR)/build/1000/drumlin_fpu_metal/results/asap7/drumlin_fpu/base
ECO_START_STAMP   = $(CURDIR)/build/1000/drumlin_fpu_metal/metal.sha256
ECO_START_FILES   = final-metal

# The chip-top revision pads hold on its extracted wires, as the base does,
# rather than repairing it on global-route estimates
ECO_ROUTED_HOLD = 1
ECO_HOOKS       = $(GRADE_ROUTED_HOLD)

# The metal-only revision and the own checks of the spares and of the
# revision. Its patched sources serve the chip-top revision's design
# description too.
GRADE_REVISIONS  := final-metal
GRADE_SOURCES    := metal-sources
METAL_SIGNOFF    := signoff/drumlin_fpu_1000_metal.toml
GRADE_OWN_CHECKS := spares-lane spares-top spares-metal masks-metal scan-metal xstate-metal metal-flat-slow \
                    metal-flat-fast metal-flat-ideal metal-patch-slow metal-patch-fast
