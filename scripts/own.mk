# ---------------------------------------------------------------------------
# own.mk
# Design checks that sign-off does not make
# ---------------------------------------------------------------------------

# Included by the Makefile after top.mk, whose variables it uses. The checks
# read what the layout and sign-off runs left and never start those runs, so
# a missing input fails its check.

OWN_CHECKS := vt-lane vt-top utilization-lane scan-lane scan-top xstate-lane xstate-top power-on \
              flat-slow flat-fast flat-ideal channels eco-pins eco-lanes eco-channels eco-flat-slow \
              eco-flat-fast eco-flat-ideal eco-equiv handoff-sdc \
              $(GRADE_OWN_CHECKS)

# The 900 MHz grade's layouts must hash as its last record run wrote them
ifeq ($(GRADE),900)
OWN_CHECKS += defs-900
endif

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))

OWN_DIR     := $(BUILD)/own
OWN_THREADS ?= 4
OWN_TIMEOUT ?= 3600

LANE_NETLIST := $(BUILD)/fpu_lane/final.v
LANE_DEF     := $(BUILD)/fpu_lane/final.def
TOP_NETLIST  := $(BUILD)/drumlin_fpu/final.v
MACRO_MODEL  := rtl/macro/fakeregfile_64x64.v

# The top's netlist checks take the routed netlist once it exists, the
# flow's own when no copy was made beside the layout
TOP_ROUTED_NETLIST = $(firstword $(wildcard $(TOP_NETLIST) $(TOP_RESULTS)/6_final.v))
TOP_CHECK_NETLIST  = $(or $(TOP_ROUTED_NETLIST),$(TOP_SYNTH))
TOP_CHECK_KIND     = $(if $(TOP_ROUTED_NETLIST),routed,synthesized)
TOP_CHECK_SOURCE   = $(TOP_CHECK_KIND) top $(TOP_CHECK_NETLIST)

# $(call own_require,FILES,CHECK)
define own_require
	@for file in $(1); do \
	    test -s $$file || { echo "check $(2) FAIL missing $$file"; exit 1; }; \
	done
endef

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

# Each check runs in a make of its own with its log kept. It passes when
# that make succeeds and the last result line in the log says PASS.
own-checks:
	@mkdir -p $(OWN_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    log=$(OWN_DIR)/$$check.log; \
	    timeout $(OWN_TIMEOUT) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check > $$log 2>&1; \
	    status=$$?; \
	    last=$$(grep '^check ' $$log | tail -n 1); \
	    verdict=$$(echo "$$last" | awk '{print $$3}'); \
	    figure=$$(echo "$$last" | cut -d' ' -f4-); \
	    if [ -z "$$last" ]; then \
	        verdict=FAIL; figure="no result, exit status $$status, see $$log"; \
	    elif [ $$status -ne 0 ] && [ "$$verdict" = PASS ]; then \
	        verdict=FAIL; figure="exit status $$status after: $$figure"; \
	    fi; \
	    if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-17s %-4s %s\n' $$check $$verdict "$$figure"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Threshold-voltage shares
# ---------------------------------------------------------------------------

own-vt-lane:
	$(call own_require,$(LANE_NETLIST),vt-lane)
	python3 scripts/vt_share.py $(LANE_NETLIST) --top fpu_lane --limit 25 --name vt-lane \
	    --source "routed lane $(LANE_NETLIST)"

own-vt-top:
	$(call own_require,$(LANE_NETLIST) $(TOP_CHECK_NETLIST),vt-top)
	python3 scripts/vt_share.py $(LANE_NETLIST) $(TOP_CHECK_NETLIST) --top drumlin_fpu --limit 25 \
	    --name vt-top --source "$(TOP_CHECK_SOURCE), routed lanes"

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

own-utilization-lane:
	$(call own_require,$(LANE_DEF),utilization-lane)
	python3 scripts/check_utilization.py --def $(LANE_DEF) $(addprefix --lef ,$(LEFS)) \
	    --limit 50 --name utilization-lane

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The kit has RVT models only, so the LVT and SLVT cells get renamed copies.
# Each flop and latch output is delayed by 0.1 ns, because the clock trees
# have no delay in the simulation and a deeper leaf could otherwise take
# data launched at the same edge.
OWN_MODELS  := $(OWN_DIR)/models/cells.v
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

$(OWN_MODELS): $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || { echo "check models FAIL no cell models in $(PLATFORM_DIR)"; exit 1; }
	@mkdir -p $(@D)
	for vt in R L SL; do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	           -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' $(CELL_MODELS); \
	done > $@.new
	grep -q 'buf #0.1' $@.new
	mv $@.new $@

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# $(call own_scan,CHECK,TOP,CHAINS,NETLISTS,DEFINES)
define own_scan
	$(call own_require,$(4),$(1))
	@mkdir -p $(OWN_DIR)/$(1)
	python3 scripts/scan_chains.py $(4) --top $(2) $(addprefix --lef ,$(LEFS)) --chains $(3) \
	    --plusargs $(OWN_DIR)/$(1)/chains.f --name $(1)-trace
	cd $(OWN_DIR)/$(1) && $(OWN_SIM) --top scan_shift_tb $(5) -f chains.f +check=$(1) \
	    $(CURDIR)/tests/scan/scan_shift_tb.sv $(abspath $(4) $(OWN_MODELS) $(MACRO_MODEL))
endef

own-scan-lane: $(OWN_MODELS)
	$(call own_scan,scan-lane,fpu_lane,2,$(LANE_NETLIST),)

# The synthesized top has no chains, so this check waits for the routed one
own-scan-top: $(OWN_MODELS)
	$(call own_scan,scan-top,drumlin_fpu,8,$(LANE_NETLIST) $(or $(TOP_ROUTED_NETLIST),$(TOP_NETLIST)),-D SCAN_TOP)

# ---------------------------------------------------------------------------
# Outputs after reset, from an unknown start
# ---------------------------------------------------------------------------

own-xstate-lane: $(OWN_MODELS)
	$(call own_require,$(LANE_NETLIST),xstate-lane)
	@mkdir -p $(OWN_DIR)/xstate-lane
	cd $(OWN_DIR)/xstate-lane && $(OWN_SIM) --top lane_reset_tb +check=xstate-lane \
	    $(CURDIR)/tests/xstate/lane_reset_tb.sv $(abspath $(LANE_NETLIST) $(OWN_MODELS) $(MACRO_MODEL))

# The lanes run as their RTL here
own-xstate-top: $(OWN_MODELS)
	$(call own_require,$(TOP_CHECK_NETLIST),xstate-top)
	@mkdir -p $(OWN_DIR)/xstate-top
	cd $(OWN_DIR)/xstate-top && $(OWN_SIM) --top top_reset_tb +check=xstate-top +netlist=$(TOP_CHECK_KIND) \
	    $(CURDIR)/tests/xstate/top_reset_tb.sv \
	    $(abspath $(TOP_CHECK_NETLIST) $(LANE_RTL) $(OWN_MODELS) $(MACRO_MODEL))

# ---------------------------------------------------------------------------
# Flags after power-on, from random starts
# ---------------------------------------------------------------------------

# The top bench's power_on run on the RTL, each seed another power-up state
# of every register in the top. FLAGS0, FLAGS1 and STATUS must read zero.
POWER_ON_SEEDS  ?= 40
POWER_ON_PERIOD := $(if $(filter 1000,$(GRADE)),1.0,1.111)

own-power-on: $(OWN_MODELS)
	$(call own_require,$(TOP_RTL) tb/drumlin_fpu_tb.sv,power-on)
	@mkdir -p $(OWN_DIR)/power-on
	@failed=0; \
	for seed in $$(seq 1 $(POWER_ON_SEEDS)); do \
	    log=$(OWN_DIR)/power-on/seed_$$seed.log; \
	    $(OWN_SIM) --top drumlin_fpu_tb $(call OWN_SIM_RANDOM_START,$$seed,drumlin_fpu) \
	        +test=power_on +period_ns=$(POWER_ON_PERIOD) \
	        $(TOP_RTL) $(MACRO_MODEL) $(OWN_MODELS) tb/drumlin_fpu_tb.sv > $$log 2>&1; \
	    grep -q '^BENCH PASS' $$log || { \
	        failed=$$((failed + 1)); \
	        echo "seed $$seed: $$(grep -m 1 -E 'ERROR|error' $$log || tail -n 1 $$log)"; }; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "check power-on PASS $(POWER_ON_SEEDS) of $(POWER_ON_SEEDS) random power-up states read zero flags"; \
	else \
	    echo "check power-on FAIL $$failed of $(POWER_ON_SEEDS) random power-up states failed the power_on run"; exit 1; \
	fi

# ---------------------------------------------------------------------------
# Flat timing and skew across both levels
# ---------------------------------------------------------------------------

# Netlists and parasitics as sign-off exports and extracts them, so that the
# names match. Setup is timed at the slow corner and hold at the fast one.
FLAT_LANE_OUT     := $(SIGNOFF_OUT)/fpu_lane$(GRADE_SUFFIX)
FLAT_TOP_OUT      := $(SIGNOFF_OUT)/drumlin_fpu$(GRADE_SUFFIX)
FLAT_LANE_SPEF_SS ?= $(FLAT_LANE_OUT)/parasitics/SS.spef
FLAT_LANE_SPEF_FF ?= $(FLAT_LANE_OUT)/parasitics/FF.spef
FLAT_SKEW_LIMIT   := 100

# $(call own_flat,CHECK,CORNER,LIBS,TOP_OUT,LANE_SPEF,SDC,SPEF_CORNER)
define own_flat
	$(call own_require,$(FLAT_LANE_OUT)/layout/final.v $(4)/layout/final.v $(4)/parasitics/$(7).spef $(5),$(1))
	FLAT_CHECK=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(3)" $(FLAT_OPTIONS) \
	FLAT_NETLISTS="$(FLAT_LANE_OUT)/layout/final.v $(4)/layout/final.v" \
	FLAT_TOP=drumlin_fpu FLAT_SPEF=$(4)/parasitics/$(7).spef FLAT_BLOCK=fpu_lane FLAT_BLOCK_SPEF=$(5) \
	FLAT_SDC=$(6) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	FLAT_SOURCE="$(4)/layout/final.v with $(4)/parasitics/$(7).spef and $(5), $(6)$(if $(FLAT_OPTIONS),$(COMMA) $(FLAT_OPTIONS))" \
	    $(OWN_TIMER) scripts/flat_timing.tcl
endef

own-flat-slow:
	$(call own_flat,flat-slow,slow,$(SS_LIBS),$(FLAT_TOP_OUT),$(FLAT_LANE_SPEF_SS),$(TOP_SDC),SS)

own-flat-fast:
	$(call own_flat,flat-fast,fast,$(LANE_FF_LIBS),$(FLAT_TOP_OUT),$(FLAT_LANE_SPEF_FF),$(TOP_SDC),FF)

# Where the skew at SS comes from: the flat setup session at the slow corner
# writes every register's arrival, and skew_report.py splits them into the
# load return branch, the lanes and the top's other registers. A report,
# not a check: it judges nothing.
SKEW_DIR := $(OWN_DIR)/skew-report
skew-report:
	@mkdir -p $(SKEW_DIR)
	@$(MAKE) --no-print-directory own-flat-slow FLAT_OPTIONS=FLAT_ARRIVALS=$(abspath $(SKEW_DIR))/arrivals.txt \
	    > $(SKEW_DIR)/flat-slow.log 2>&1 || { tail -n 5 $(SKEW_DIR)/flat-slow.log; exit 1; }
	python3 scripts/skew_report.py $(SKEW_DIR)/arrivals.txt > $(SKEW_DIR)/report.txt; status=$$?; cat $(SKEW_DIR)/report.txt; exit $$status
.PHONY: skew-report

# Hold with ideal data inputs, no driving cell and a 0 ps transition, which
# bounds every driver the chip can put on a pin, at each corner in both
# modes. The check passes when all six runs pass.
FLAT_IDEAL_CORNERS := slow:SS typical:TT fast:FF
FLAT_LIBS_SS := $(SS_LIBS)
FLAT_LIBS_TT := $(LANE_TT_LIBS)
FLAT_LIBS_FF := $(LANE_FF_LIBS)

# $(call own_flat_ideal,CHECK,TOP_OUT,SDC)
define own_flat_ideal
	@mkdir -p $(OWN_DIR)/$(1)
	@passed=0; total=0; results=; \
	for entry in $(FLAT_IDEAL_CORNERS); do \
	    corner=$${entry%%:*}; spef=$${entry##*:}; \
	    for mode in func shift; do \
	        log=$(OWN_DIR)/$(1)/$$corner-$$mode.log; \
	        $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-flat-run \
	            FLAT_RUN_CHECK=$(1)-$$corner-$$mode FLAT_RUN_CORNER=$$corner FLAT_RUN_SPEF=$$spef \
	            FLAT_RUN_MODE=$$mode FLAT_RUN_TOP_OUT=$(2) FLAT_RUN_SDC=$(3) > $$log 2>&1; \
	        line=$$(grep '^check ' $$log | tail -n 1); \
	        total=$$((total + 1)); \
	        echo "$${line:-check $(1)-$$corner-$$mode FAIL no result, see $$log}"; \
	        wns=$$(echo "$$line" | sed -n 's/.* hold WNS \([-0-9.]*\) ps.*/\1/p'); \
	        results="$$results $$corner/$$mode $${wns:-none}"; \
	        echo "$$line" | grep -q "^check [^ ]* PASS " && passed=$$((passed + 1)); \
	    done; \
	done; \
	verdict=$$([ $$passed -eq $$total ] && echo PASS || echo FAIL); \
	echo "check $(1) $$verdict $$passed of $$total runs, hold WNS in ps with ideal data inputs:$$results"; \
	[ $$verdict = PASS ]
endef

COMMA := ,
own-flat-run: FLAT_OPTIONS = FLAT_DELAY=min FLAT_MODE=$(FLAT_RUN_MODE) FLAT_IDEAL_INPUTS=1
own-flat-run:
	$(call own_flat,$(FLAT_RUN_CHECK),$(FLAT_RUN_CORNER),$(FLAT_LIBS_$(FLAT_RUN_SPEF)),$(FLAT_RUN_TOP_OUT),$(FLAT_LANE_OUT)/parasitics/$(FLAT_RUN_SPEF).spef,$(FLAT_RUN_SDC),$(FLAT_RUN_SPEF))

own-flat-ideal:
	$(call own_flat_ideal,flat-ideal,$(FLAT_TOP_OUT),$(TOP_SDC))

# ---------------------------------------------------------------------------
# Chip-top revision
# ---------------------------------------------------------------------------

# Timing across both levels at the revised budgets, the store pins and the
# lanes against the base, the channels, and the equivalence with the base
FLAT_ECO_OUT := $(SIGNOFF_OUT)/drumlin_fpu$(GRADE_SUFFIX)_eco
ECO_DEF      := $(BUILD)/drumlin_fpu_eco/final.def
BASE_DEF     := $(BUILD)/drumlin_fpu/final.def

own-eco-flat-slow:
	$(call own_flat,eco-flat-slow,slow,$(SS_LIBS),$(FLAT_ECO_OUT),$(FLAT_LANE_SPEF_SS),$(ECO_SDC),SS)

own-eco-flat-fast:
	$(call own_flat,eco-flat-fast,fast,$(LANE_FF_LIBS),$(FLAT_ECO_OUT),$(FLAT_LANE_SPEF_FF),$(ECO_SDC),FF)

own-eco-flat-ideal:
	$(call own_flat_ideal,eco-flat-ideal,$(FLAT_ECO_OUT),$(ECO_SDC))

own-eco-pins:
	$(call own_require,$(BASE_DEF) $(ECO_DEF),eco-pins)
	python3 scripts/check_eco.py pins --base $(BASE_DEF) --revision $(ECO_DEF) --name eco-pins

own-eco-lanes:
	$(call own_require,$(BASE_DEF) $(ECO_DEF),eco-lanes)
	python3 scripts/check_eco.py lanes --base $(BASE_DEF) --revision $(ECO_DEF) --name eco-lanes

own-channels:
	$(call own_require,$(BASE_DEF) $(LANE_VIEWS)/fpu_lane.lef,channels)
	python3 scripts/check_channels.py --def $(BASE_DEF) --lef $(abspath $(LANE_VIEWS))/fpu_lane.lef --name channels

own-eco-channels:
	$(call own_require,$(ECO_DEF) $(LANE_VIEWS)/fpu_lane.lef,eco-channels)
	python3 scripts/check_channels.py --def $(ECO_DEF) --lef $(abspath $(LANE_VIEWS))/fpu_lane.lef --store-half south \
	    --name eco-channels

own-eco-equiv:
	$(call own_require,$(ECO_START_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.v,eco-equiv)
	$(eco_equiv)
	@grep -q '^EQUIVALENT' $(EQUIV_ECO_DIR)/equiv.out \
	    && echo "check eco-equiv PASS revision netlist equal to the base's, registers paired, no input held" \
	    || { echo "check eco-equiv FAIL no verdict in $(EQUIV_ECO_DIR)/equiv.out"; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off constraints
# ---------------------------------------------------------------------------

# Each SDC file of the hand-off, in a plain session of its own with the kit's
# slow libraries and the hand-off's netlist and lane view. The files found
# there are read beside the expected ones.
HANDOFF_SDC_EXPECTED = $(foreach mode,$(VIEW_MODES),$(addprefix $(HANDOFF)/, \
                           fpu_lane/fpu_lane_$(mode).sdc base/drumlin_fpu_$(mode).sdc eco/drumlin_fpu_$(mode).sdc))
HANDOFF_SDC_FILES    = $(sort $(HANDOFF_SDC_EXPECTED) $(wildcard $(HANDOFF)/*/*.sdc))
HANDOFF_SDC_DIR      = $(OWN_DIR)/handoff-sdc

own-handoff-sdc:
	$(call own_require,$(HANDOFF_SDC_EXPECTED),handoff-sdc)
	@mkdir -p $(HANDOFF_SDC_DIR)
	@clean=0; total=0; errors=0; warnings=0; \
	for file in $(HANDOFF_SDC_FILES); do \
	    folder=$$(dirname $$file); \
	    top=drumlin_fpu; libs="$(SS_LIBS) $(HANDOFF)/fpu_lane/fpu_lane_slow.lib"; \
	    if [ $$(basename $$folder) = fpu_lane ]; then top=fpu_lane; libs="$(SS_LIBS)"; fi; \
	    log=$(HANDOFF_SDC_DIR)/$$(basename $$folder)_$$(basename $$file .sdc).log; \
	    SDC_CHECK_FILE=$$file SDC_CHECK_LIBS="$$libs" SDC_CHECK_NETLIST=$$folder/$$top.v SDC_CHECK_TOP=$$top \
	        $(OWN_TIMER) scripts/handoff_sdc.tcl > $$log 2>&1; \
	    result=$$(grep '^sdc ' $$log | tail -n 1); \
	    [ -n "$$result" ] || result="sdc 1 errors 0 warnings"; \
	    set -- $$result; \
	    total=$$((total + 1)); errors=$$((errors + $$2)); warnings=$$((warnings + $$4)); \
	    [ $$2 -eq 0 ] && [ $$4 -eq 0 ] && clean=$$((clean + 1)); \
	    echo "$$file: $$2 errors, $$4 warnings, see $$log"; \
	done; \
	verdict=$$([ $$clean -eq $$total ] && echo PASS || echo FAIL); \
	echo "check handoff-sdc $$verdict $$clean of $$total hand-off SDC files read, $$errors errors, $$warnings warnings"; \
	[ $$verdict = PASS ]

# ---------------------------------------------------------------------------
# Frozen grade
# ---------------------------------------------------------------------------

DEFS_900      ?= runs/defs-900.sha256
DEFS_900_FILES = fpu_lane/results/asap7/fpu_lane/base/6_final.def \
                 drumlin_fpu/results/asap7/drumlin_fpu/base/6_final.def \
                 drumlin_fpu_eco/results/asap7/drumlin_fpu/base/6_final.def
DEFS_900_LIST  = $(addprefix $(BUILD)/,$(shell grep -v '^\#' $(DEFS_900) | cut -d' ' -f3))

# Writes the list from the present build, after a record run
defs-900-record:
	$(call own_require,$(addprefix $(BUILD)/,$(DEFS_900_FILES)),defs-900-record)
	{ echo "# Written by make defs-900-record from the DEF files of a record run"; \
	  cd $(BUILD) && sha256sum $(DEFS_900_FILES); } > $(DEFS_900)

own-defs-900:
	$(call own_require,$(DEFS_900) $(DEFS_900_LIST),defs-900)
	@cd $(BUILD) && sha256sum -c $(abspath $(DEFS_900)); status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "check defs-900 PASS $(words $(DEFS_900_LIST)) DEF files of the lane, base and revision hash as $(DEFS_900) lists"; \
	else \
	    echo "check defs-900 FAIL a DEF file of the lane, base or revision differs from $(DEFS_900)"; exit 1; \
	fi
