# ---------------------------------------------------------------------------
# spares.mk
# Own checks of the spare cell groups
# ---------------------------------------------------------------------------

# Included by the Makefile after own.mk, whose own_require and DEF names it
# uses. Only the 1.0 GHz grade has spares, so in the 900 MHz grade each
# check fails at once instead of reading a layout without them.

.PHONY: own-spares-lane own-spares-top own-spares-metal test-spares

$(if $(LANE_DEF),,$(error scripts/spares.mk must be included after scripts/own.mk))

SPARES_METAL_DEF := $(BUILD)/drumlin_fpu_metal/final.def
SPARES_LANE_LEF  := $(LANE_VIEWS)/fpu_lane.lef
SPARES_CHECK     := python3 scripts/check_spares.py $(addprefix --lef ,$(LEFS))
SPARES_TEST_LOG  := $(OWN_DIR)/test-spares.log

# $(call spares_grade,CHECK)
define spares_grade
	@test "$(GRADE)" = 1000 || { echo "check $(1) FAIL no spares in the $(GRADE) MHz grade, run with GRADE=1000"; exit 1; }
endef

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

own-spares-lane:
	$(call spares_grade,spares-lane)
	$(call own_require,$(LANE_DEF),spares-lane)
	$(SPARES_CHECK) --def $(LANE_DEF) --limit-um 20 --name spares-lane

own-spares-top:
	$(call spares_grade,spares-top)
	$(call own_require,$(BASE_DEF) $(SPARES_LANE_LEF),spares-top)
	$(SPARES_CHECK) --lef $(SPARES_LANE_LEF) --def $(BASE_DEF) --limit-um 30 --name spares-top

# ---------------------------------------------------------------------------
# Metal-only revision
# ---------------------------------------------------------------------------

own-spares-metal:
	$(call spares_grade,spares-metal)
	$(call own_require,$(BASE_DEF) $(SPARES_METAL_DEF) $(SPARES_LANE_LEF),spares-metal)
	$(SPARES_CHECK) --lef $(SPARES_LANE_LEF) --def $(SPARES_METAL_DEF) --revision --base $(BASE_DEF) \
	    --limit-um 30 --name spares-metal

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The check must fail on a group with one input off its tie net
test-spares:
	@mkdir -p $(OWN_DIR)
	@$(SPARES_CHECK) --def tests/spares/untied.def --limit-um 20 --name spares-test > $(SPARES_TEST_LOG) 2>&1; \
	status=$$?; \
	cat $(SPARES_TEST_LOG); \
	if [ $$status -eq 1 ] && grep -q '^check spares-test FAIL .*spare_g02_nand1 input B on din' $(SPARES_TEST_LOG); then \
	    echo "check test-spares PASS the untied input of spare_g02_nand1 failed the check"; \
	else \
	    echo "check test-spares FAIL exit status $$status, expected 1 with spare_g02_nand1's input B named"; exit 1; \
	fi
