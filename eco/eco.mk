# ---------------------------------------------------------------------------
# eco.mk
# Chip-top revision built on the routed base
# ---------------------------------------------------------------------------

# Included by the Makefile after top.mk. The base's sources stay as they are
# and make builds the base first; the revision starts from its routed
# database and reads the lane's views and GDS unchanged.

.PHONY: eco-top final-eco image-eco

ECO_DIR     := eco
ECO_SDC     := $(ECO_DIR)/drumlin_fpu$(GRADE_SUFFIX)_eco.sdc
ECO_WORK    := $(CURDIR)/$(BUILD)/drumlin_fpu_eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/drumlin_fpu/base

# The revision's start: the routed base, or in the 1.0 GHz grade the
# metal-only revision, the latest taped-out base
ECO_START_RESULTS ?= $(TOP_RESULTS)
ECO_START_STAMP   ?= $(TOP_WORK)/finish.sha256

# Hold on global-route estimates, or (1) on the extracted wires with the
# scripts of ECO_HOOKS
ECO_ROUTED_HOLD ?= 0
ECO_HOOKS       ?=

ECO_FLOW = $(FLOW_RUN) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
           WORK_HOME=$(ECO_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
           LANE_ABSTRACT_DIR=$(abspath $(LANE_ABSTRACT_DIR)) LANE_GDS=$(LANE_WORK)/final.gds

# Moved pins, repairs, routing and fill on the base's database
$(ECO_WORK)/eco.sha256: $(ECO_START_STAMP) FORCE
	$(call hash_inputs,$< $(ECO_DIR)/eco.tcl $(ECO_SDC) $(TOP_SDC) \
	    $(TOP_FLOW_DIR)/route_post.tcl $(TOP_FLOW_DIR)/grt_post.tcl $(ECO_HOOKS),$(PNR_ECO_REPAIR_OPTIONS) \
	    $(if $(filter 1,$(ECO_ROUTED_HOLD)),routed-hold))

$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc &: $(ECO_WORK)/eco.sha256 $(ECO_START_RESULTS)/6_final.odb
	@mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/asap7/drumlin_fpu/base
	ECO_BASE_DB=$(ECO_START_RESULTS)/6_final.odb ECO_OUT=$(ECO_RESULTS) \
	ECO_SDC=$(CURDIR)/$(ECO_SDC) ECO_REPORT=$(ECO_WORK)/instances.txt \
	ECO_REPAIR_OPTIONS='$(PNR_ECO_REPAIR_OPTIONS)' ECO_ROUTED_HOLD=$(ECO_ROUTED_HOLD) \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# Final report, extraction, DEF and netlist, then the GDS with the lanes
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v \
$(ECO_RESULTS)/6_final.spef &: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(LANE_WORK)/final.gds
	$(ECO_FLOW) do-gds

# Sign-off reads these, and the base's final netlist as its reference
$(ECO_WORK)/final.%: $(ECO_RESULTS)/6_final.%
	cp $< $@

$(ECO_WORK)/drumlin_fpu_eco_route.png: $(ECO_WORK)/final.def scripts/layout_image.tcl
	LAYOUT_LEFS="$(LEFS) $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane.lef" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(ECO_WORK)/layout_image_route.log 2>&1

eco-top:   $(ECO_RESULTS)/6_1_fill.odb
final-eco: $(addprefix $(ECO_WORK)/,final.def final.gds final.v drumlin_fpu_eco_route.png) $(TOP_WORK)/final.v \
           $(ECO_START_FILES)
image-eco: $(ECO_WORK)/drumlin_fpu_eco_route.png

# ---------------------------------------------------------------------------
# Equivalence with the base
# ---------------------------------------------------------------------------

# The revision's netlist against the base's final netlist, registers paired
# and no input held, so that the scan paths are compared too. The lanes are
# compared at their pins.
EQUIV_ECO_DIR := $(BUILD)/equiv_eco

define eco_equiv
	rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	cp $(ECO_START_RESULTS)/6_final.v $(EQUIV_ECO_DIR)/in/base.v
	cp $(ECO_RESULTS)/6_final.v $(EQUIV_ECO_DIR)/in/revision.v
	cd "$$(readlink -f $(EQUIV_ECO_DIR))" && \
	    $(call EQUIV_NETLISTS,in/base.v,in/revision.v,drumlin_fpu,$(SS_LIBS) $(abspath $(LANE_VIEWS))/fpu_lane_slow.lib,report.json) \
	    > equiv.out 2>&1; status=$$?; tail -n 6 equiv.out; exit $$status
endef

equiv-eco: $(ECO_START_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v
	$(eco_equiv)

.PHONY: equiv-eco

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Distance from each pin to the nearest cell on its net, in both revisions
pin-distances: $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
	PIN_DB=$(TOP_RESULTS)/6_final.odb PIN_REPORT=$(TOP_WORK)/pin_distances.txt \
	    $(PNR_RUN) scripts/pin_distances.tcl | grep '^largest'
	PIN_DB=$(ECO_RESULTS)/6_final.odb PIN_REPORT=$(ECO_WORK)/pin_distances.txt \
	    $(PNR_RUN) scripts/pin_distances.tcl | grep '^largest'

.PHONY: pin-distances
