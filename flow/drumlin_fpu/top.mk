# ---------------------------------------------------------------------------
# top.mk
# Floorplan and placement targets of the top level
# ---------------------------------------------------------------------------

# Included by the Makefile after its lane targets, whose variables it uses.

.PHONY: floorplan-top place-top check-channels image-top congestion-top

TOP_FLOW_DIR := flow/drumlin_fpu
TOP_WORK     := $(CURDIR)/$(BUILD)/drumlin_fpu
TOP_RESULTS  := $(TOP_WORK)/results/asap7/drumlin_fpu/base
TOP_SYNTH    := $(SYNTH_DIR)/drumlin_fpu/drumlin_fpu.v

# The lane's abstract and slow timing view, as the lane flow writes them
LANE_ABSTRACT_DIR ?= $(LANE_VIEWS)

TOP_FLOW = $(FLOW_RUN) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW_DIR)/config.mk \
           WORK_HOME=$(TOP_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
           TOP_NETLIST=$(abspath $(TOP_SYNTH)) LANE_ABSTRACT_DIR=$(abspath $(LANE_ABSTRACT_DIR))

TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW_DIR)/,geometry.tcl floorplan.tcl pins.tcl lanes.tcl pdn.tcl)
TOP_PLACE_HOOKS     := $(addprefix $(TOP_FLOW_DIR)/,store_registers.tcl place_def.tcl)

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

# Floorplan: die from the lane outline, pins, lanes, taps and power grid
$(TOP_WORK)/floorplan.sha256: $(TOP_SYNTH) FORCE
	$(call hash_inputs,$< constraints/drumlin_fpu.sdc $(TOP_FLOW_DIR)/config.mk $(TOP_FLOORPLAN_HOOKS) \
	    $(wildcard $(LANE_ABSTRACT_DIR)/fpu_lane.lef $(LANE_ABSTRACT_DIR)/fpu_lane_slow.lib),$(FLOW_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.sha256
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/drumlin_fpu.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

# Placement: store registers, global placement, repair and legalization
$(TOP_WORK)/place.sha256: $(TOP_WORK)/floorplan.sha256 FORCE
	$(call hash_inputs,$< $(TOP_FLOW_DIR)/config.mk $(TOP_PLACE_HOOKS),)

$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def: $(TOP_WORK)/place.sha256 $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top:     $(TOP_RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check-channels: $(TOP_RESULTS)/3_place.def
	python3 scripts/check_channels.py --def $< --lef $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane.lef

$(TOP_WORK)/drumlin_fpu_place.png: $(TOP_RESULTS)/3_place.def scripts/layout_image.tcl
	LAYOUT_LEFS="$(LEFS) $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane.lef" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(TOP_WORK)/layout_image.log 2>&1

image-top: $(TOP_WORK)/drumlin_fpu_place.png

# Channel utilization and a global route of the placed top
congestion-top: $(TOP_RESULTS)/3_place.odb
	CONGESTION_DB=$< CONGESTION_DIR=$(TOP_WORK)/congestion \
	    $(PNR_RUN) $(TOP_FLOW_DIR)/congestion.tcl > $(TOP_WORK)/congestion.log 2>&1
