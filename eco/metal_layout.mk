# ---------------------------------------------------------------------------
# metal_layout.mk
# Metal-only revision on the routed base with spares
# ---------------------------------------------------------------------------

# Included by the Makefile after eco/metal.mk. The revision rewires spare
# cells of the routed 1.0 GHz base and routes only the nets whose pins
# change. No cell is added, removed, resized or moved.

.PHONY: synth-metal patch-metal final-metal image-metal

METAL_WORK      := $(CURDIR)/$(BUILD)/drumlin_fpu_metal
METAL_RESULTS   := $(METAL_WORK)/results/asap7/drumlin_fpu/base
METAL_PATCH_DIR := $(METAL_WORK)/patch
METAL_SYNTH_DIR := $(SYNTH_DIR)/drumlin_fpu_metal
METAL_TOP_RTL   := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(TOP_RTL))

# Layers the patch may use. The rest, M1, the lanes' M7 and the supply
# layers with their vias among them, are held by the sign-off check.
METAL_LAYERS := M2-M5

METAL_FLOW = $(FLOW_RUN) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
             WORK_HOME=$(METAL_WORK) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
             LANE_ABSTRACT_DIR=$(abspath $(LANE_ABSTRACT_DIR)) LANE_GDS=$(LANE_WORK)/final.gds

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The revision's equivalence reference
$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_SRC)/rtl/fpu_apb.v FORCE
	$(call hash_inputs,$(METAL_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SS_LIBS) $(SYNTH_DONT_USE))

$(METAL_SYNTH_DIR)/drumlin_fpu.v: $(METAL_SYNTH_DIR)/inputs.sha256
	$(call synthesize,drumlin_fpu,$(METAL_TOP_RTL),$(TOP_SDC),fpu_lane)

synth-metal: $(METAL_SYNTH_DIR)/drumlin_fpu.v

# ---------------------------------------------------------------------------
# Patch logic on spare cell types
# ---------------------------------------------------------------------------

# Every cell but the types of a spare group is kept from the synthesis of
# the patch
SPARE_TYPES    := INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x1 TIEHIx1 TIELOx1
RVT_CELLS      := $(shell grep -h '^MACRO .*_ASAP7_75t_R$$' $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef | cut -d' ' -f2)
PATCH_DONT_USE := $(filter-out $(addsuffix _ASAP7_75t_R,$(SPARE_TYPES)),$(RVT_CELLS)) *_ASAP7_75t_L *_ASAP7_75t_SL
PATCH_LIBS     := $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(SS_LIBS))

$(METAL_PATCH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,$(METAL_DIR)/id_patch.v $(METAL_DIR)/id_patch.sdc tools/synth.tcl,$(PATCH_LIBS) $(PATCH_DONT_USE))

$(METAL_PATCH_DIR)/id_patch.v: $(METAL_PATCH_DIR)/inputs.sha256
	@test -n "$(RVT_CELLS)" || { echo "no RVT cells read from the kit's LEF"; exit 1; }
	SYNTH_SOURCES="$(METAL_DIR)/id_patch.v" SYNTH_SDC="$(METAL_DIR)/id_patch.sdc" SYNTH_BLACKBOXES= \
	SYNTH_LIBS="$(PATCH_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(PATCH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_RUN) id_patch $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

$(METAL_PATCH_DIR)/edits.tcl: $(METAL_PATCH_DIR)/id_patch.v $(METAL_DIR)/id_patch.pins scripts/metal_patch.py
	python3 scripts/metal_patch.py $< $(METAL_DIR)/id_patch.pins $@

patch-metal: $(METAL_PATCH_DIR)/edits.tcl

# ---------------------------------------------------------------------------
# Registers that the change reaches
# ---------------------------------------------------------------------------

# The base's and the patched RTL's netlists are compared register by
# register. The points that differ must be exactly the registers whose D
# pins the patch takes over.
METAL_DIFF_DIR := $(METAL_PATCH_DIR)/diff
METAL_LIBS     := $(SS_LIBS) $(abspath $(LANE_VIEWS))/fpu_lane_slow.lib

# $(call metal_compare,FOLDER,GOLDEN,CANDIDATE)
define metal_compare
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/candidate.v
	cd "$$(readlink -f $(1))" && \
	    $(call EQUIV_NETLISTS,in/golden.v,in/candidate.v,drumlin_fpu,$(METAL_LIBS),report.json) > compare.out 2>&1; \
	    test $$? -eq 1 || { tail -n 20 $(1)/compare.out; echo "the comparison did not end in a difference"; exit 1; }
	python3 scripts/metal_registers.py $(1)/report.json $(METAL_DIR)/id_patch.pins --out $(1)/registers.txt
endef

$(METAL_DIFF_DIR)/registers.txt: $(TOP_SYNTH) $(METAL_SYNTH_DIR)/drumlin_fpu.v $(METAL_DIR)/id_patch.pins \
                                 scripts/metal_registers.py
	$(call metal_compare,$(METAL_DIFF_DIR),$(TOP_SYNTH),$(METAL_SYNTH_DIR)/drumlin_fpu.v)

# ---------------------------------------------------------------------------
# Rewiring and routing
# ---------------------------------------------------------------------------

METAL_LEFS := $(LEFS) $(abspath $(LANE_ABSTRACT_DIR))/fpu_lane.lef

# Layers that no wire of the revision may change, as the sign-off's frozen
# check holds them
METAL_HELD_LAYERS := M1 M6 M7 M8 M9 V5 V6 V7 V8 V9 Pad

# The held route, which fails where the patch's pins are walled in by held
# wires and then lists the nearby nets that may be routed again with it,
# and the spares beside its faults. The stage tries once more with those
# nets released, and then maps the patch again without those spares.
# $(call metal_route,LOG,SETTINGS)
metal_route = METAL_LEFS="$(METAL_LEFS)" METAL_DEF_IN=$(METAL_PATCH_DIR)/patched.def \
              METAL_NETS=$(METAL_PATCH_DIR)/nets.txt METAL_LAYERS=$(METAL_LAYERS) \
              METAL_DEF_OUT=$(METAL_PATCH_DIR)/routed.def $(2) \
              $(PNR_RUN) eco/metal_route.tcl > $(METAL_PATCH_DIR)/$(1).log 2>&1 || true

$(METAL_WORK)/metal.sha256: $(TOP_WORK)/finish.sha256 $(METAL_PATCH_DIR)/edits.tcl FORCE
	$(call hash_inputs,$< $(METAL_PATCH_DIR)/edits.tcl eco/metal.tcl eco/metal_route.tcl eco/metal_load.tcl $(TOP_PNR_SETTINGS) \
	    scripts/metal_registers.py scripts/splice_nets.py scripts/compare_wiring.py,$(METAL_LAYERS) $(METAL_HELD_LAYERS))

# $(call metal_rewire,LOG,SETTINGS)
metal_rewire = METAL_BASE_DB=$(TOP_RESULTS)/6_final.odb METAL_EDITS=$(METAL_PATCH_DIR)/edits.tcl \
               METAL_OUT=$(METAL_PATCH_DIR) $(2) $(PNR_RUN) eco/metal.tcl > $(METAL_PATCH_DIR)/$(1).log 2>&1 \
               || { tail -n 20 $(METAL_PATCH_DIR)/$(1).log; exit 1; }

# $(call metal_route_twice,SUFFIX)
metal_route_twice = rm -f $(METAL_PATCH_DIR)/routed.def*; \
    $(call metal_route,route$(1),); \
    test -s $(METAL_PATCH_DIR)/routed.def || { \
        mv $(METAL_PATCH_DIR)/routed.def.avoid $(METAL_PATCH_DIR)/avoid$(1).txt 2> /dev/null; \
        test ! -s $(METAL_PATCH_DIR)/routed.def.release || { \
            mv $(METAL_PATCH_DIR)/routed.def.release $(METAL_PATCH_DIR)/release$(1).txt; \
            $(call metal_route,route$(1)_release,METAL_RELEASE=$(METAL_PATCH_DIR)/release$(1).txt); }; }

# The rewired netlist must differ from the base's at the patch's registers
# alone, in whichever mapping was routed
$(METAL_RESULTS)/6_1_fill.odb $(METAL_RESULTS)/6_1_fill.sdc &: $(METAL_WORK)/metal.sha256 \
        $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(METAL_DIFF_DIR)/registers.txt
	@mkdir -p $(METAL_RESULTS) $(METAL_WORK)/logs/asap7/drumlin_fpu/base
	rm -f $(METAL_PATCH_DIR)/avoid*.txt $(METAL_PATCH_DIR)/release*.txt
	$(call metal_rewire,rewire,)
	$(call metal_route_twice,)
	test -s $(METAL_PATCH_DIR)/routed.def || { \
	    cat $(METAL_PATCH_DIR)/avoid.txt $(METAL_PATCH_DIR)/routed.def.avoid 2> /dev/null | sort -u \
	        > $(METAL_PATCH_DIR)/avoid_spares.txt; \
	    test -s $(METAL_PATCH_DIR)/avoid_spares.txt || { tail -n 20 $(METAL_PATCH_DIR)/route.log; exit 1; }; \
	    $(call metal_rewire,rewire_avoid,METAL_AVOID=$(METAL_PATCH_DIR)/avoid_spares.txt); \
	    $(call metal_route_twice,_avoid); \
	    test -s $(METAL_PATCH_DIR)/routed.def || { tail -n 20 $(METAL_PATCH_DIR)/route_avoid_release.log; exit 1; }; }
	$(call metal_compare,$(METAL_PATCH_DIR)/rewired,$(TOP_RESULTS)/6_final.v,$(METAL_PATCH_DIR)/patched.v)
	python3 scripts/compare_wiring.py $(addprefix --lef ,$(METAL_LEFS)) --except $(METAL_PATCH_DIR)/routed.def.nets \
	    $(addprefix --hold ,$(METAL_HELD_LAYERS)) $(TOP_RESULTS)/6_final.def $(METAL_PATCH_DIR)/routed.def \
	    > $(METAL_PATCH_DIR)/wiring.txt || { tail -n 20 $(METAL_PATCH_DIR)/wiring.txt; exit 1; }
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF_IN=$(METAL_PATCH_DIR)/routed.def METAL_DB_OUT=$(METAL_RESULTS)/6_1_fill.odb \
	METAL_SETTINGS=$(TOP_PNR_SETTINGS) \
	    $(PNR_RUN) eco/metal_load.tcl > $(METAL_PATCH_DIR)/load.log 2>&1 \
	    || { tail -n 20 $(METAL_PATCH_DIR)/load.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.sdc $(METAL_RESULTS)/6_1_fill.sdc

# Final report, extraction, DEF and netlist, then the GDS with the lanes
$(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v \
$(METAL_RESULTS)/6_final.spef &: $(METAL_RESULTS)/6_1_fill.odb
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_FLOW) do-6_report

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.def $(LANE_WORK)/final.gds
	$(METAL_FLOW) do-gds

# Sign-off reads these, and the synthesized patched RTL as its reference
$(METAL_WORK)/final.%: $(METAL_RESULTS)/6_final.%
	cp $< $@

$(METAL_WORK)/synth.v: $(METAL_SYNTH_DIR)/drumlin_fpu.v
	cp $< $@

$(METAL_WORK)/drumlin_fpu_metal_route.png: $(METAL_WORK)/final.def scripts/layout_image.tcl
	LAYOUT_LEFS="$(METAL_LEFS)" LAYOUT_DEF=$< LAYOUT_IMAGE=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_image.tcl > $(METAL_WORK)/layout_image_route.log 2>&1

# Reduced copy for the documents, as the Makefile's doc-images makes them
doc/images/drumlin_fpu$(GRADE_SUFFIX)_metal_route.png: $(METAL_WORK)/drumlin_fpu_metal_route.png
	$(reduce_picture)

final-metal: $(addprefix $(METAL_WORK)/,final.def final.gds final.v synth.v drumlin_fpu_metal_route.png) \
             metal-sources
image-metal: $(METAL_WORK)/drumlin_fpu_metal_route.png

# ---------------------------------------------------------------------------
# Own checks of the revision
# ---------------------------------------------------------------------------

.PHONY: own-scan-metal own-metal-flat-slow own-metal-flat-fast own-metal-flat-ideal

FLAT_METAL_OUT := $(SIGNOFF_OUT)/drumlin_fpu$(GRADE_SUFFIX)_metal

own-scan-metal: $(OWN_MODELS)
	$(call own_scan,scan-metal,drumlin_fpu,8,$(LANE_NETLIST) $(METAL_WORK)/final.v,-D SCAN_TOP)

own-metal-flat-slow:
	$(call own_flat,metal-flat-slow,slow,$(SS_LIBS),$(FLAT_METAL_OUT),$(FLAT_LANE_SPEF_SS),$(TOP_SDC),SS)

own-metal-flat-fast:
	$(call own_flat,metal-flat-fast,fast,$(LANE_FF_LIBS),$(FLAT_METAL_OUT),$(FLAT_LANE_SPEF_FF),$(TOP_SDC),FF)

own-metal-flat-ideal:
	$(call own_flat_ideal,metal-flat-ideal,$(FLAT_METAL_OUT),$(TOP_SDC))

# ---------------------------------------------------------------------------
# Masks
# ---------------------------------------------------------------------------

.PHONY: own-masks-metal test-masks

# The GDS reader is the Python with the layout viewer's module
MASK_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

# Mask by mask, the revision's GDS against the base's. The held masks are
# the specification's: M1, the supply layers and every layer above M5.
METAL_HELD_MASKS := M1 M6 M7 M8 M9 V5 V6 V7 V8 V9

own-masks-metal:
	$(call own_require,$(TOP_WORK)/final.gds $(METAL_WORK)/final.gds,masks-metal)
	$(MASK_PYTHON) scripts/mask_diff.py $(TOP_WORK)/final.gds $(METAL_WORK)/final.gds \
	    $(addprefix --hold ,$(METAL_HELD_MASKS)) --name masks-metal

# The check must fail on a pair whose M1 differs
test-masks:
	@mkdir -p $(OWN_DIR)/test-masks
	$(MASK_PYTHON) tests/masks/make_pair.py $(OWN_DIR)/test-masks
	@$(MASK_PYTHON) scripts/mask_diff.py $(OWN_DIR)/test-masks/base.gds $(OWN_DIR)/test-masks/revision.gds \
	    --hold M1 --name masks-test > $(OWN_DIR)/test-masks/check.log 2>&1; \
	status=$$?; \
	cat $(OWN_DIR)/test-masks/check.log; \
	if [ $$status -eq 1 ] && grep -q '^check masks-test FAIL held masks changed: M1;' $(OWN_DIR)/test-masks/check.log; then \
	    echo "check test-masks PASS the changed M1 failed the check"; \
	else \
	    echo "check test-masks FAIL exit status $$status, expected 1 with M1 named"; exit 1; \
	fi

# Slack of the paths through the patch's gates, setup at SS and hold at FF,
# on the revision's sign-off netlist and parasitics
.PHONY: own-metal-patch-slow own-metal-patch-fast

# $(call metal_patch_paths,CHECK,DELAY,LIBS,SPEF)
define metal_patch_paths
	$(call own_require,$(FLAT_METAL_OUT)/layout/final.v $(FLAT_METAL_OUT)/parasitics/$(4).spef \
	    $(METAL_PATCH_DIR)/spares.txt,$(1))
	PATCH_CHECK=$(1) PATCH_DELAY=$(2) PATCH_LIBS="$(3)" PATCH_NETLIST=$(FLAT_METAL_OUT)/layout/final.v \
	PATCH_SPEF=$(FLAT_METAL_OUT)/parasitics/$(4).spef PATCH_SDC=$(TOP_SDC) PATCH_SPARES=$(METAL_PATCH_DIR)/spares.txt \
	PATCH_SOURCE="$(FLAT_METAL_OUT)/layout/final.v with $(4).spef, $(TOP_SDC)" \
	    $(OWN_TIMER) scripts/patch_paths.tcl
endef

own-metal-patch-slow:
	$(call metal_patch_paths,metal-patch-slow,max,$(SS_LIBS) $(LANE_VIEWS)/fpu_lane_slow.lib,SS)

own-metal-patch-fast:
	$(call metal_patch_paths,metal-patch-fast,min,$(LANE_FF_LIBS) $(LANE_VIEWS)/fpu_lane_fast.lib,FF)
