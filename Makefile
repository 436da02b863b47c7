# ---------------------------------------------------------------------------
# Makefile
# Synthesis and layout of the lane and the top
# ---------------------------------------------------------------------------

include tools/tools.mk

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

# The 900 MHz grade is built in build/ with the files of release 1.1. The
# 1.0 GHz grade takes its own constraints, settings and sign-off
# configurations (names ending in _1000) and its own build folder, from
# flow/grade_1000.mk. Each grade has its own pinned thread count.
GRADES := 900 1000
GRADE  ?= 900
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is one of $(GRADES))
endif
ifneq ($(GRADE),900)
include flow/grade_$(GRADE).mk
endif

THREADS      ?= 8
GRADE_BUILD  ?= build
GRADE_SUFFIX ?=
BUILD        := $(GRADE_BUILD)
SIGNOFF_OUT  := build/signoff

LANE_SDC     := constraints/fpu_lane$(GRADE_SUFFIX).sdc
TOP_SDC      := constraints/drumlin_fpu$(GRADE_SUFFIX).sdc
LANE_SIGNOFF := signoff/fpu_lane$(GRADE_SUFFIX).toml
TOP_SIGNOFF  := signoff/drumlin_fpu$(GRADE_SUFFIX).toml
ECO_SIGNOFF  := signoff/drumlin_fpu$(GRADE_SUFFIX)_eco.toml

.PHONY: FORCE synth-lane floorplan-lane place-lane check-floorplan-lane \
        image-lane early-lane synth-top cts-lane grt-lane route-lane final-lane paths-lane \
        views-lane

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VTS          ?= RVT LVT

# SS corner. The standard cells come first for their units (ps, fF), and the
# register-file macro last.
SS_LIBS := $(foreach vt,$(VTS), \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
           $(LIB_DIR)/fakeregfile_64x64.lib

LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
        $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
        $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The platform's congestion list, flops without a scan twin, falling-edge
# flops and clock gates. The layout may size scan flops (SDFH*).
FLOW_DONT_USE := $(strip *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDFL* ICG* $(GRADE_DONT_USE))

# Synthesis maps every plain flop to DFFHQNx1, whose scan twin SDFHx1
# replaces it after the floorplan.
SYNTH_DONT_USE := $(filter-out ICG*,$(FLOW_DONT_USE)) DFFHQNx2_* DFFHQNx3_* SDF*

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage's stamp holds the hashes of its input files, in a fixed order, and
# of its settings, and is rewritten only when they change, so a stage reruns
# on content, not on dates or on the folder it was built in. The thread count
# is a setting, because the layout steps give other results at another count.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.files
	@{ cut -d' ' -f1 $@.files; echo '$(2) threads $(THREADS)' | sha256sum; } > $@.new
	@rm -f $@.files
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth

LANE_RTL := rtl/fpu_lane.v $(sort $(wildcard rtl/fpu_lane_*.v rtl/fpu_fma*.v)) \
            rtl/fpu_regfile.v rtl/fpu_clock_gate.v
TOP_RTL  := $(sort $(wildcard rtl/*.v))

# Run synthesis for TOP ($1) from sources ($2), constraints ($3) and black
# boxes ($4) into the folder of the target.
define synthesize
	SYNTH_SOURCES="$(2)" SYNTH_SDC="$(3)" SYNTH_BLACKBOXES="$(4)" \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_LEFS="$(LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_RUN) $(1) $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
endef

$(SYNTH_DIR)/fpu_lane/inputs.sha256: FORCE
	$(call hash_inputs,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,$(SS_LIBS) $(SYNTH_DONT_USE))

$(SYNTH_DIR)/fpu_lane/fpu_lane.v: $(SYNTH_DIR)/fpu_lane/inputs.sha256
	$(call synthesize,fpu_lane,$(LANE_RTL),$(LANE_SDC),)

$(SYNTH_DIR)/drumlin_fpu/inputs.sha256: FORCE
	$(call hash_inputs,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SS_LIBS) $(SYNTH_DONT_USE))

# The lanes are hardened apart and stay black boxes here
$(SYNTH_DIR)/drumlin_fpu/drumlin_fpu.v: $(SYNTH_DIR)/drumlin_fpu/inputs.sha256
	$(call synthesize,drumlin_fpu,$(TOP_RTL),$(TOP_SDC),fpu_lane)

# Sign-off reads the lane's netlist beside its layout
$(BUILD)/fpu_lane/synth.v: $(SYNTH_DIR)/fpu_lane/fpu_lane.v
	@mkdir -p $(@D)
	cp $< $@

synth-lane: $(BUILD)/fpu_lane/synth.v
synth-top:  $(SYNTH_DIR)/drumlin_fpu/drumlin_fpu.v

# ---------------------------------------------------------------------------
# Lane layout
# ---------------------------------------------------------------------------

LANE_FLOW_DIR := flow/fpu_lane
LANE_CONFIG   := $(LANE_FLOW_DIR)/config$(GRADE_SUFFIX).mk
LANE_CONFIGS  := $(sort $(LANE_FLOW_DIR)/config.mk $(LANE_CONFIG))
LANE_WORK     := $(CURDIR)/$(BUILD)/fpu_lane
LANE_RESULTS  := $(LANE_WORK)/results/asap7/fpu_lane/base
LANE_FLOW      = $(FLOW_RUN) DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) \
                 WORK_HOME=$(LANE_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
                 CTS_ARGS='$(LANE_CTS_ARGS)'

# Clock skew bound of the lane's tree, in ps. Sign-off holds the registers
# on port paths to within 5% of the period (55 ps) of the mean arrival, and
# the bound leaves the rest to the macros and to routing.
LANE_MAX_SKEW ?= 30
LANE_CTS_ARGS := $(PNR_CTS_ARGS) $(LANE_MAX_SKEW)

LANE_FLOORPLAN_HOOKS := $(addprefix $(LANE_FLOW_DIR)/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl) flow/scan_twin.tcl $(GRADE_LANE_FLOORPLAN_HOOKS)
LANE_PLACE_HOOKS     := $(addprefix $(LANE_FLOW_DIR)/,scan_stitch.tcl place_def.tcl) $(GRADE_LANE_PLACE_HOOKS)
LANE_CTS_HOOKS       := $(addprefix $(LANE_FLOW_DIR)/,cts_pre.tcl cts_post.tcl report_lane.tcl) $(GRADE_LANE_CTS_HOOKS)
LANE_GRT_HOOKS       := $(addprefix $(LANE_FLOW_DIR)/,grt_post.tcl report_lane.tcl) $(GRADE_LANE_GRT_HOOKS)
LANE_FINAL_HOOKS     := $(addprefix $(LANE_FLOW_DIR)/,final_report.tcl report_lane.tcl) $(GRADE_LANE_FINAL_HOOKS)

# Floorplan: outline, pins, scan flops, macros, taps and power grid
$(LANE_WORK)/floorplan.sha256: $(SYNTH_DIR)/fpu_lane/fpu_lane.v FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_CONFIGS) $(LANE_FLOORPLAN_HOOKS),$(FLOW_DONT_USE))

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_WORK)/floorplan.sha256
	@mkdir -p $(LANE_RESULTS)
	cp $(SYNTH_DIR)/fpu_lane/fpu_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) do-1_synth do-floorplan

# Placement: global placement, chain stitching, pins, repair and legalization
$(LANE_WORK)/place.sha256: $(LANE_WORK)/floorplan.sha256 FORCE
	$(call hash_inputs,$< $(LANE_CONFIGS) $(LANE_PLACE_HOOKS),)

$(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.def &: $(LANE_WORK)/place.sha256 $(LANE_RESULTS)/2_floorplan.odb
	$(LANE_FLOW) do-place

# Clock tree, macro clocks on the register tree, and repair at both corners
$(LANE_WORK)/cts.sha256: $(LANE_WORK)/place.sha256 FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_CONFIGS) $(LANE_CTS_HOOKS),$(LANE_CTS_ARGS))

$(LANE_RESULTS)/4_cts.odb: $(LANE_WORK)/cts.sha256 $(LANE_RESULTS)/3_place.odb
	$(LANE_FLOW) do-cts

# Global route with repair
$(LANE_WORK)/grt.sha256: $(LANE_WORK)/cts.sha256 FORCE
	$(call hash_inputs,$< $(LANE_CONFIGS) $(LANE_GRT_HOOKS),)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_WORK)/grt.sha256 $(LANE_RESULTS)/4_cts.odb
	$(LANE_FLOW) do-5_1_grt

# Detailed route and fill cells
$(LANE_WORK)/route.sha256: $(LANE_WORK)/grt.sha256 FORCE
	$(call hash_inputs,$< $(LANE_CONFIGS),)

$(LANE_RESULTS)/5_route.odb: $(LANE_WORK)/route.sha256 $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extraction, final reports, DEF, netlist and GDS. The register-file macros
# are black boxes in the GDS.
$(LANE_WORK)/finish.sha256: $(LANE_WORK)/route.sha256 FORCE
	$(call hash_inputs,$< $(LANE_CONFIGS) $(LANE_FINAL_HOOKS),)

$(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.v \
$(LANE_RESULTS)/6_final.spef &: $(LANE_WORK)/finish.sha256 $(LANE_RESULTS)/5_route.odb
	$(LANE_FLOW) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.def
	$(LANE_FLOW) do-gds

# Sign-off reads these
$(LANE_WORK)/final.%: $(LANE_RESULTS)/6_final.%
	cp $< $@

floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane:     $(LANE_RESULTS)/3_place.odb
cts-lane:       $(LANE_RESULTS)/4_cts.odb
grt-lane:       $(LANE_RESULTS)/5_1_grt.odb
route-lane:     $(LANE_RESULTS)/5_route.odb
final-lane:     $(addprefix $(LANE_WORK)/final.,def gds v) $(BUILD)/fpu_lane/synth.v

# ---------------------------------------------------------------------------
# Lane views for the top
# ---------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, from the
# constraints without driving cells (LANE_VIEW). The abstract comes with the
# slow view.
LANE_VIEWS   := $(LANE_WORK)/views
LANE_FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
LANE_TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))

define lane_view
	@mkdir -p $(LANE_VIEWS)
	LANE_VIEW=1 LANE_VIEW_CORNER=$(1) LANE_VIEW_LIBS="$(2)" LANE_VIEW_DIR=$(LANE_VIEWS) \
	LANE_VIEW_DB=$(LANE_RESULTS)/6_final.odb LANE_VIEW_SPEF=$(LANE_RESULTS)/6_final.spef \
	LANE_VIEW_SDC=$(CURDIR)/$(LANE_SDC) $(3) \
	    $(PNR_RUN) $(LANE_FLOW_DIR)/views.tcl > $(LANE_VIEWS)/views_$(1).log 2>&1 \
	    || { tail -n 30 $(LANE_VIEWS)/views_$(1).log; exit 1; }
endef

$(LANE_WORK)/views.sha256: $(LANE_WORK)/finish.sha256 FORCE
	$(call hash_inputs,$< $(LANE_SDC) $(LANE_FLOW_DIR)/views.tcl,$(SS_LIBS) $(LANE_FF_LIBS) $(LANE_TT_LIBS))

$(LANE_VIEWS)/fpu_lane_slow.lib $(LANE_VIEWS)/fpu_lane.lef &: $(LANE_WORK)/views.sha256 $(LANE_RESULTS)/6_final.odb
	$(call lane_view,slow,$(SS_LIBS),LANE_VIEW_LEF=$(LANE_VIEWS)/fpu_lane.lef)

$(LANE_VIEWS)/fpu_lane_fast.lib: $(LANE_WORK)/views.sha256 $(LANE_RESULTS)/6_final.odb
	$(call lane_view,fast,$(LANE_FF_LIBS),)

# Sign-off also times the top at the typical corner
$(LANE_VIEWS)/fpu_lane_typical.lib: $(LANE_WORK)/views.sha256 $(LANE_RESULTS)/6_final.odb
	$(call lane_view,typical,$(LANE_TT_LIBS),)

views-lane: $(addprefix $(LANE_VIEWS)/,fpu_lane.lef fpu_lane_slow.lib fpu_lane_fast.lib fpu_lane_typical.lib)

check-floorplan-lane: $(LANE_RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $< --config $(LANE_FLOW_DIR)/config.mk \
	    $(addprefix --lef ,$(LEFS))

# Picture of the placed lane
$(LANE_WORK)/fpu_lane_place.png: $(LANE_RESULTS)/3_place.def scripts/layout_image.tcl
	LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_image.tcl > $(LANE_WORK)/layout_image.log 2>&1

# Picture of the routed lane
$(LANE_WORK)/fpu_lane_route.png: $(LANE_WORK)/final.def scripts/layout_image.tcl
	LAYOUT_LEFS="$(LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init scripts/layout_image.tcl > $(LANE_WORK)/layout_image_route.log 2>&1

image-lane: $(LANE_WORK)/fpu_lane_place.png $(LANE_WORK)/fpu_lane_route.png

# The worst setup paths of a stage's database at SS (PATHS_STAGE: 3_place,
# 4_cts, 5_1_grt or 6_final, which is read with its extraction)
PATHS_STAGE ?= 6_final
PATHS_COUNT ?= 20

# $(call worst_paths,RESULTS,LIBS,SDC,REPORT)
define worst_paths
	PLATFORM_DIR=$(PLATFORM_DIR) PATHS_DB=$(1)/$(PATHS_STAGE).odb PATHS_LIBS="$(2)" PATHS_SDC=$(3) \
	PATHS_SPEF=$(if $(filter 6_final,$(PATHS_STAGE)),$(1)/6_final.spef) PATHS_REPORT=$(4) \
	PATHS_COUNT=$(PATHS_COUNT) $(PNR_RUN) scripts/worst_paths.tcl > $(4).log 2>&1 || { tail -n 20 $(4).log; exit 1; }
	head -n $$(($(PATHS_COUNT) + 2)) $(4)
endef

paths-lane:
	$(call worst_paths,$(LANE_RESULTS),$(SS_LIBS),$(LANE_SDC),$(LANE_WORK)/paths_$(PATHS_STAGE).txt)

# Constraints and taps of the placed lane, ahead of routing
early-lane: $(LANE_RESULTS)/3_place.def
	signoff run $(LANE_SIGNOFF) --early $<
include flow/drumlin_fpu/top.mk
include eco/eco.mk
include scripts/ci.mk

# ---------------------------------------------------------------------------
# Pictures for the documents
# ---------------------------------------------------------------------------

# Reduced copies of the layout pictures, committed under doc/images
define reduce_picture
	@mkdir -p $(@D)
	convert $< -resize 600x600 -colors 64 $@
endef

doc/images/fpu_lane$(GRADE_SUFFIX)_route.png: $(LANE_WORK)/fpu_lane_route.png
	$(reduce_picture)

doc/images/drumlin_fpu$(GRADE_SUFFIX)_route.png: $(TOP_WORK)/drumlin_fpu_route.png
	$(reduce_picture)

doc/images/drumlin_fpu$(GRADE_SUFFIX)_eco_route.png: $(ECO_WORK)/drumlin_fpu_eco_route.png
	$(reduce_picture)

doc-images: $(addprefix doc/images/,fpu_lane$(GRADE_SUFFIX)_route.png drumlin_fpu$(GRADE_SUFFIX)_route.png \
                drumlin_fpu$(GRADE_SUFFIX)_eco_route.png $(if $(METAL_SIGNOFF),drumlin_fpu$(GRADE_SUFFIX)_metal_route.png))

# ---------------------------------------------------------------------------
# Test inputs
# ---------------------------------------------------------------------------

# The generated programs and vectors of tests/cases, from the reference model
cases:
	python3 model/gen_cases.py
include scripts/own.mk
include eco/metal.mk
include eco/metal_layout.mk
include scripts/spares.mk

# ---------------------------------------------------------------------------
# Sign-off of every level
# ---------------------------------------------------------------------------

# Rebuilds both levels and the chip-top revision of each grade to GDS, then
# runs the sign-off command on the lane, the top and the revision, builds
# the hand-off and runs the own checks. The grades run side by side, each
# at its own thread count, and write their logs to build/. After a change
# that moves the recorded figures, SIGNOFF_OPTIONS=--record renews
# runs/signoff.csv, which is then committed. The sign-off command locks
# that file while it writes its rows.
SIGNOFF_OPTIONS ?=

signoff:
	@mkdir -p build
	@echo "900 MHz grade in build/signoff_900.log, 1.0 GHz grade in build/signoff_1000.log"
	@$(MAKE) --no-print-directory grade-signoff GRADE=900 THREADS=8 > build/signoff_900.log 2>&1 & slow=$$!; \
	$(MAKE) --no-print-directory grade-signoff GRADE=1000 THREADS=7 > build/signoff_1000.log 2>&1; fast=$$?; \
	wait $$slow; slow=$$?; \
	for grade in 900 1000; do echo "---- build/signoff_$$grade.log, last lines"; tail -n 30 build/signoff_$$grade.log; done; \
	echo "900 MHz grade exit status $$slow, 1.0 GHz grade exit status $$fast"; \
	test $$slow -eq 0 && test $$fast -eq 0

# Every configuration is run and the hand-off and own checks are made even
# after a failure, and the grade fails at the end if any of them did.
grade-signoff: final-lane views-lane final-top $(GRADE_REVISIONS) final-eco
	@failed=; \
	for config in $(LANE_SIGNOFF) $(TOP_SIGNOFF) $(METAL_SIGNOFF) $(ECO_SIGNOFF); do \
	    echo "signoff run $$config -j $(THREADS) $(SIGNOFF_OPTIONS)"; \
	    signoff run $$config -j $(THREADS) $(SIGNOFF_OPTIONS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "grade $(GRADE) failed:$$failed"; exit 1; fi

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# For each revision of the top: GDS with the lanes, abstract, timing views at
# each corner, netlist, parasitics and the constraints of each mode; for the
# lane: GDS, abstract, timing views, netlist, parasitics and the constraints
# of each mode. The kit has one set of RC rules: each corner's parasitics file
# is a copy of the one extraction, named for its corner as the timing views
# are. The folder is built afresh, so that no file of an earlier hand-off
# stays in it.
HANDOFF      := build/handoff$(GRADE_SUFFIX)
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
VIEW_LIBS_slow    = $(SS_LIBS) $(LANE_VIEWS)/fpu_lane_slow.lib
VIEW_LIBS_typical = $(LANE_TT_LIBS) $(LANE_VIEWS)/fpu_lane_typical.lib
VIEW_LIBS_fast    = $(LANE_FF_LIBS) $(LANE_VIEWS)/fpu_lane_fast.lib

# $(call top_view,RESULTS,SDC,OUT,NAME,CORNER,MODE,SETTINGS)
define top_view
	VIEW_NAME=$(4) VIEW_CORNER=$(5) VIEW_MODE=$(6) VIEW_DIR=$(abspath $(3)) \
	VIEW_LIBS="$(VIEW_LIBS_$(if $(filter none,$(5)),slow,$(5)))" VIEW_DB=$(1)/6_final.odb \
	VIEW_SPEF=$(1)/6_final.spef VIEW_SDC=$(CURDIR)/$(2) $(7) \
	    $(PNR_RUN) $(TOP_FLOW_DIR)/views.tcl > $(3)/views_$(5)_$(6).log 2>&1 \
	    || { tail -n 20 $(3)/views_$(5)_$(6).log; exit 1; }
endef

# $(call top_handoff,RESULTS,WORK,SDC,OUT)
define top_handoff
	@mkdir -p $(4)
	cp $(2)/final.gds $(4)/drumlin_fpu.gds
	cp $(1)/6_final.v $(4)/drumlin_fpu.v
	for corner in $(VIEW_CORNERS); do cp $(1)/6_final.spef $(4)/drumlin_fpu_$$corner.spef || exit 1; done
	$(foreach corner,$(VIEW_CORNERS),$(call top_view,$(1),$(3),$(4),drumlin_fpu,$(corner),func,$(if $(filter slow,$(corner)),VIEW_LEF=$(abspath $(4))/drumlin_fpu.lef))
	)
	$(foreach mode,$(VIEW_MODES),$(call top_view,$(1),$(3),$(4),drumlin_fpu,none,$(mode),VIEW_SDC_OUT=$(abspath $(4))/drumlin_fpu_$(mode).sdc)
	)
endef

handoff: final-lane views-lane final-top $(GRADE_REVISIONS) final-eco
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/fpu_lane
	cp $(LANE_WORK)/final.gds $(HANDOFF)/fpu_lane/fpu_lane.gds
	cp $(LANE_WORK)/final.v $(HANDOFF)/fpu_lane/fpu_lane.v
	for corner in $(VIEW_CORNERS); do cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/fpu_lane/fpu_lane_$$corner.spef || exit 1; done
	cp $(LANE_VIEWS)/fpu_lane.lef $(LANE_VIEWS)/fpu_lane_*.lib $(HANDOFF)/fpu_lane/
	for mode in $(VIEW_MODES); do \
	    LANE_MODE=$$mode LANE_MODE_LIBS="$(SS_LIBS)" LANE_MODE_DB=$(LANE_RESULTS)/6_final.odb \
	    LANE_MODE_SPEF=$(LANE_RESULTS)/6_final.spef LANE_MODE_SDC=$(CURDIR)/$(LANE_SDC) \
	    LANE_MODE_OUT=$(abspath $(HANDOFF))/fpu_lane/fpu_lane_$$mode.sdc \
	        $(PNR_RUN) $(LANE_FLOW_DIR)/modes.tcl > $(HANDOFF)/fpu_lane/modes_$$mode.log 2>&1 \
	        || { tail -n 20 $(HANDOFF)/fpu_lane/modes_$$mode.log; exit 1; }; \
	done
	$(call top_handoff,$(TOP_RESULTS),$(TOP_WORK),$(TOP_SDC),$(HANDOFF)/base)
	$(if $(METAL_SIGNOFF),$(call top_handoff,$(METAL_RESULTS),$(METAL_WORK),$(TOP_SDC),$(HANDOFF)/metal))
	$(call top_handoff,$(ECO_RESULTS),$(ECO_WORK),$(ECO_SDC),$(HANDOFF)/eco)
	find $(HANDOFF) -type f | sort > $(HANDOFF)/contents.txt

.PHONY: signoff grade-signoff handoff doc-images cases
