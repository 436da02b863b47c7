# ---------------------------------------------------------------------------
# ci.mk
# Continuous integration steps and their summary
# ---------------------------------------------------------------------------

# Included at the end of the Makefile, whose lane and top targets it uses

CI_DIR := $(BUILD)/ci

# Steps in the order of the summary
CI_STEPS := signoff placed equiv early floorplan checks

.PHONY: ci ci-signoff ci-signoff-lane ci-signoff-top ci-signoff-eco ci-signoff-metal ci-placed ci-equiv \
        ci-early ci-early-lane ci-early-top ci-early-grades ci-signoff-grades ci-floorplan ci-checks \
        check-placed-lane equiv-lane

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

# The sign-off step runs beside the layout steps, which share the placed
# lane and so run one after another.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-step-signoff & \
	for step in $(filter-out signoff,$(CI_STEPS)); do \
	    $(MAKE) --no-print-directory ci-step-$$step; \
	done; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if grep -q '^passed ' $(CI_DIR)/$$step.result 2>/dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "---- $(CI_DIR)/$$step.log, last lines"; \
	        tail -n 40 $(CI_DIR)/$$step.log 2>/dev/null || echo "no log"; \
	    fi; \
	done; \
	echo; \
	printf '%-10s %-8s %8s\n' Step Result Seconds; \
	for step in $(CI_STEPS); do \
	    read result seconds < $(CI_DIR)/$$step.result 2>/dev/null || { result=missing; seconds=-; }; \
	    printf '%-10s %-8s %8s\n' $$step $$result $$seconds; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step passes when its target is made, and its log and result are kept.
# The two levels' sign-off runs of a step go side by side.
CI_PARALLEL := signoff early

ci-step-%:
	@mkdir -p $(CI_DIR)
	@echo "Step $* started"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k $(if $(filter $*,$(CI_PARALLEL)),-j2) ci-$* \
	        > $(CI_DIR)/$*.log 2>&1; then \
	    result=passed; \
	else \
	    result=failed; \
	fi; \
	seconds=$$(($$(date +%s) - $$start)); \
	echo "$$result $$seconds" > $(CI_DIR)/$*.result; \
	echo "Step $* $$result in $$seconds s"

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------

# Sign-off exits 0 on PASS, OPEN (every failure pending) and PARTIAL, and 1
# or 2 on FAIL and ERROR. A run passes only when the exit status is 0 and
# the last line is one of those three verdicts.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS   ?= $(THREADS)

# $(call ci_signoff,CONFIG,OPTIONS,NAME)
ci_signoff = signoff run $(1) $(2) --out $(BUILD)/signoff/$(3) > $(CI_DIR)/$(3).out 2>&1; \
             status=$$?; cat $(CI_DIR)/$(3).out; \
             test $$status -eq 0 && tail -n 1 $(CI_DIR)/$(3).out | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '

ci-signoff: ci-signoff-lane ci-signoff-top ci-signoff-eco ci-signoff-grades

# The 1.0 GHz grade shares the RTL and benches, so its configurations get
# their lock and design checks
ci-signoff-grades:
	$(MAKE) --no-print-directory GRADE=1000 CI_SIGNOFF_CHECKS=lock,design \
	    ci-signoff-lane ci-signoff-top ci-signoff-eco
	$(MAKE) --no-print-directory GRADE=1000 ci-signoff-metal

ci-signoff-lane:
	@mkdir -p $(CI_DIR)
	$(call ci_signoff,$(LANE_SIGNOFF),--only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS),ci_lane)

ci-signoff-top:
	@mkdir -p $(CI_DIR)
	$(call ci_signoff,$(TOP_SIGNOFF),--only $(CI_SIGNOFF_CHECKS) -j $(CI_SIGNOFF_JOBS),ci_top)

# The revision's configuration: its lock and design checks
CI_ECO_CHECKS := lock,design

ci-signoff-eco: $(GRADE_SOURCES)
	@mkdir -p $(CI_DIR)
	$(call ci_signoff,$(ECO_SIGNOFF),--only $(CI_ECO_CHECKS) -j $(CI_SIGNOFF_JOBS),ci_eco)

# The metal-only revision has a bench of its own, the patched copy that
# make writes, so its bench runs too
CI_METAL_CHECKS := lock,design,bench

ci-signoff-metal: metal-sources
	@mkdir -p $(CI_DIR)
	$(call ci_signoff,signoff/drumlin_fpu_1000_metal.toml,--only $(CI_METAL_CHECKS) -j $(CI_SIGNOFF_JOBS),ci_metal)

# Constraints and taps ahead of routing, on the placed lane and on the
# synthesized top
ci-early: ci-early-lane ci-early-top ci-early-grades

# One job: the flow's stages of a level must not run side by side, and the
# grade's lane is first placed here
ci-early-grades:
	$(MAKE) --no-print-directory -j1 GRADE=1000 ci-early-lane ci-early-top

ci-early-lane: $(LANE_RESULTS)/3_place.def
	@mkdir -p $(CI_DIR)
	$(call ci_signoff,$(LANE_SIGNOFF),--early $< -j $(THREADS),ci_lane_early)

ci-early-top: synth-top
	@mkdir -p $(CI_DIR)
	$(call ci_signoff,$(TOP_SIGNOFF),--early $(SYNTH_DIR)/drumlin_fpu/drumlin_fpu.v -j $(THREADS),ci_top_early)

# ---------------------------------------------------------------------------
# Placed lane
# ---------------------------------------------------------------------------

ci-placed:    check-placed-lane
ci-equiv:     equiv-lane
ci-floorplan: check-floorplan-lane
ci-checks:    test-spares test-masks own-power-on

# Constraints of both modes, macros and supplies of the placed lane
check-placed-lane: $(LANE_RESULTS)/3_place.odb
	PLACED_DB=$< PLACED_LIBS="$(SS_LIBS)" PLACED_SDC=constraints/fpu_lane.sdc \
	PLACED_MODES="func shift" $(PNR_RUN) $(LANE_FLOW_DIR)/placed_checks.tcl

# Equivalence of the placed netlist, with its scan flops and buffers, and the
# lane's RTL. The stitched scan_out ports are taken off a copy of the netlist
# and off the reference, and the run is in the resolved folder.
EQUIV_LANE_DIR := $(CI_DIR)/equiv_lane

equiv-lane: $(LANE_RESULTS)/3_place.odb
	rm -rf $(EQUIV_LANE_DIR) && mkdir -p $(EQUIV_LANE_DIR)/in
	NETLIST_DB=$< NETLIST_VERILOG=$(EQUIV_LANE_DIR)/fpu_lane_placed.v \
	    $(PNR_RUN) scripts/write_netlist.tcl
	sed -e '/^module fpu_lane (/,/);/{/^ *scan_out,$$/d}' \
	    -e 's/^ *output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	    $(EQUIV_LANE_DIR)/fpu_lane_placed.v > $(EQUIV_LANE_DIR)/in/placed.v
	$(call EQUIV_REFERENCE,fpu_lane,$(SS_LIBS),scan_out,$(EQUIV_LANE_DIR)/in/reference.v,$(LANE_RTL))
	$(call EQUIV_JOB,$(EQUIV_LANE_TEMPLATE),$(SS_LIBS)) > $(EQUIV_LANE_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_LANE_DIR))" && $(EQUIV_RUN) job.yaml
