# ---------------------------------------------------------------------------
# top.mk
# Floorplan and placement targets of the top level
# ---------------------------------------------------------------------------

# Included by the Makefile after its lane targets, whose variables it uses.

.PHONY: floorplan-top place-top cts-top grt-top route-top final-top check-channels \
        image-top congestion-top paths-top

TOP_FLOW_DIR := flow/drumlin_fpu
TOP_CONFIG   := $(TOP_FLOW_DIR)/config$(GRADE_SUFFIX).mk
TOP_CONFIGS  := $(sort $(TOP_FLOW_DIR)/config.mk $(TOP_CONFIG))
TOP_WORK     := $(CURDIR)/$(BUILD)/drumlin_fpu
TOP_RESULTS  := $(TOP_WORK)/results/asap7/drumlin_fpu/base
TOP_SYNTH    := $(SYNTH_DIR)/drumlin_fpu/drumlin_fpu.v

# The lane's abstract and timing views, as the lane flow writes them
LANE_ABSTRACT_DIR ?= $(LANE_VIEWS)

# Clock skew bound of the register tree, in ps. Sign-off holds the
# registers on port paths to within 55 ps of the mean arrival, and the
# bound leaves the rest to the lane trunk's balance and to routing. Leaf
# clusters are kept small, because the registers sit in long, narrow
# channels, where a wide cluster had 160 ps edges at its far end.
TOP_MAX_SKEW ?= 40
TOP_CTS_ARGS := $(PNR_CTS_ARGS) $(TOP_MAX_SKEW) -sink_clustering_max_diameter 30 -sink_clustering_size 20

TOP_FLOW = $(FLOW_RUN) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
           WORK_HOME=$(TOP_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' CTS_ARGS='$(TOP_CTS_ARGS)' \
           TOP_NETLIST=$(abspath $(TOP_SYNTH)) LANE_ABSTRACT_DIR=$(abspath $(LANE_ABSTRACT_DIR)) \
           LANE_GDS=$(LANE_WORK)/final.gds POST_FLOORPLAN_TCL=$(CURDIR)/$(TOP_PNR_SETTINGS) \
           SETUP_MOVE_SEQUENCE=$(PNR_TOP_SETUP_MOVES) $(if $(GRADE_FILL_CELLS),FILL_CELLS='$(GRADE_FILL_CELLS)')

TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW_DIR)/,geometry.tcl floorplan.tcl pins.tcl lanes.tcl pdn.tcl fastroute.tcl) \
                       $(TOP_PNR_SETTINGS) $(GRADE_TOP_FLOORPLAN_HOOKS)
TOP_PLACE_HOOKS     := $(addprefix $(TOP_FLOW_DIR)/,place_pre.tcl scan_swap.tcl store_registers.tcl row_fifos.tcl \
                         pin_cells.tcl place_post.tcl scan_stitch.tcl place_def.tcl) flow/scan_twin.tcl $(GRADE_TOP_PLACE_HOOKS)
TOP_CTS_HOOKS       := $(addprefix $(TOP_FLOW_DIR)/,cts_pre.tcl cts_post.tcl port_clock.tcl) $(GRADE_TOP_CTS_HOOKS)
TOP_GRT_HOOKS       := $(addprefix $(TOP_FLOW_DIR)/,grt_post.tcl) $(GRADE_TOP_GRT_HOOKS)
TOP_ROUTE_HOOKS     := $(addprefix $(TOP_FLOW_DIR)/,route_post.tcl) $(GRADE_TOP_ROUTE_HOOKS)
TOP_FINAL_HOOKS     := $(addprefix $(TOP_FLOW_DIR)/,final_pre.tcl layer_rc.tcl port_drivers.tcl) $(GRADE_TOP_FINAL_HOOKS)

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

# Floorplan: die from the lane outline, pins, lanes, taps and power grid
$(TOP_WORK)/floorplan.sha256: $(TOP_SYNTH) FORCE
	$(call hash_inputs,$< $(TOP_SDC) $(TOP_CONFIGS) $(TOP_FLOORPLAN_HOOKS) \
	    $(addprefix $(LANE_ABSTRACT_DIR)/,fpu_lane.lef fpu_lane_slow.lib fpu_lane_fast.lib),$(FLOW_DONT_USE))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_WORK)/floorplan.sha256
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

# Placement: store registers, global placement, repair and legalization
$(TOP_WORK)/place.sha256: $(TOP_WORK)/floorplan.sha256 FORCE
	$(call hash_inputs,$< $(TOP_CONFIGS) $(TOP_PLACE_HOOKS),)

$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.def &: $(TOP_WORK)/place.sha256 $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top:     $(TOP_RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Clock tree, routing and finish
# ---------------------------------------------------------------------------

# Register tree, lane trunk, latency balance and repair at both corners
$(TOP_WORK)/cts.sha256: $(TOP_WORK)/place.sha256 FORCE
	$(call hash_inputs,$< $(TOP_SDC) $(TOP_CONFIGS) $(TOP_CTS_HOOKS) \
	    $(TOP_FLOW_DIR)/geometry.tcl,$(TOP_CTS_ARGS) $(PNR_TOP_SETUP_MOVES))

$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/cts.sha256 $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts

# Global route with repair
$(TOP_WORK)/grt.sha256: $(TOP_WORK)/cts.sha256 FORCE
	$(call hash_inputs,$< $(TOP_CONFIGS) $(TOP_GRT_HOOKS),)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_WORK)/grt.sha256 $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) do-5_1_grt

# Detailed route and fill cells
$(TOP_WORK)/route.sha256: $(TOP_WORK)/grt.sha256 FORCE
	$(call hash_inputs,$< $(TOP_CONFIGS) $(TOP_ROUTE_HOOKS),$(GRADE_FILL_CELLS))

$(TOP_RESULTS)/5_route.odb: $(TOP_WORK)/route.sha256 $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final reports, DEF and netlist
$(TOP_WORK)/finish.sha256: $(TOP_WORK)/route.sha256 FORCE
	$(call hash_inputs,$< $(TOP_CONFIGS) $(TOP_FINAL_HOOKS),)

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v \
$(TOP_RESULTS)/6_final.spef &: $(TOP_WORK)/finish.sha256 $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) do-finish

# GDS with the eight lanes merged from the lane's own GDS
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(LANE_WORK)/final.gds
	$(TOP_FLOW) do-gds

# Sign-off reads these, and the synthesized netlist beside them
$(TOP_WORK)/final.%: $(TOP_RESULTS)/6_final.%
	cp $< $@

$(TOP_WORK)/synth.v: $(TOP_SYNTH)
	@mkdir -p $(@D)
	cp $< $@

cts-top:   $(TOP_RESULTS)/4_cts.odb
grt-top:   $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb
final-top: $(addprefix $(TOP_WORK)/,final.def final.gds synth.v drumlin_fpu_route.png)

# ---------------------------------------------------------------------------
# Checks and reports
# ---------------------------------------------------------------------------

check-channels: $(TOP_RESULTS)/3_place.def
	python3 scripts/check_channels.py --def $< --lef $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane.lef

$(TOP_WORK)/drumlin_fpu_place.png: $(TOP_RESULTS)/3_place.def scripts/layout_image.tcl
	LAYOUT_LEFS="$(LEFS) $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane.lef" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(TOP_WORK)/layout_image.log 2>&1

# Picture of the routed top
$(TOP_WORK)/drumlin_fpu_route.png: $(TOP_WORK)/final.def scripts/layout_image.tcl
	LAYOUT_LEFS="$(LEFS) $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane.lef" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(TOP_WORK)/layout_image_route.log 2>&1

image-top: $(TOP_WORK)/drumlin_fpu_place.png

paths-top:
	$(call worst_paths,$(TOP_RESULTS),$(SS_LIBS) $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane_slow.lib,$(TOP_SDC),$(TOP_WORK)/paths_$(PATHS_STAGE).txt)

# Channel utilization and a global route of the placed top
congestion-top: $(TOP_RESULTS)/3_place.odb
	CONGESTION_DB=$< CONGESTION_DIR=$(TOP_WORK)/congestion \
	    $(PNR_RUN) $(TOP_FLOW_DIR)/congestion.tcl > $(TOP_WORK)/congestion.log 2>&1
