# ---------------------------------------------------------------------------
# metal.mk
# Sources of the metal-only revision, 1.0 GHz grade
# ---------------------------------------------------------------------------

# Included by the Makefile after scripts/own.mk, whose variables it uses. The
# frozen RTL and the testbench stay as they are: the revision's sources are
# patched copies under build/1000/metal_src, which its design description
# names.

.PHONY: metal-sources own-xstate-metal

$(if $(OWN_MODELS),,$(error eco/metal.mk must be included after scripts/own.mk))

METAL_DIR     := eco/metal
METAL_BUILD   := build/1000
METAL_SRC     := $(METAL_BUILD)/metal_src
METAL_STAGE   := $(METAL_SRC)/stage
METAL_RTL     := $(sort $(wildcard rtl/*.v))
METAL_BENCH   := tb/drumlin_fpu_tb.sv
METAL_PATCHES := $(METAL_DIR)/fpu_apb.patch $(METAL_DIR)/drumlin_fpu_tb.patch

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The stamp holds the names and hashes of the sources and patches and is
# rewritten only when they change. Unlike the stages' stamps it leaves out
# the thread count, which does not touch a source.
$(METAL_SRC)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_RTL) $(METAL_BENCH) $(METAL_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# A patch must apply without fuzz and without offset, because either means
# that the sources it was written against have moved.
$(METAL_SRC)/rtl/fpu_apb.v $(METAL_SRC)/tb/drumlin_fpu_tb.sv &: $(METAL_SRC)/sources.sha256
	rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_STAGE)
	mkdir -p $(METAL_STAGE)/rtl $(METAL_STAGE)/tb
	cp $(METAL_RTL) $(METAL_STAGE)/rtl/
	cp $(METAL_BENCH) $(METAL_STAGE)/tb/
	@for file in $(METAL_PATCHES); do \
	    patch -d $(METAL_STAGE) -p1 -F0 -N --no-backup-if-mismatch --dry-run -i $(CURDIR)/$$file \
	        < /dev/null > $(METAL_STAGE)/patch.log 2>&1 && ! grep -q '^Hunk' $(METAL_STAGE)/patch.log \
	        || { cat $(METAL_STAGE)/patch.log; echo "metal-sources FAIL $$file does not apply cleanly"; exit 1; }; \
	    patch -d $(METAL_STAGE) -p1 -F0 -N --no-backup-if-mismatch -i $(CURDIR)/$$file < /dev/null || exit 1; \
	done
	mv $(METAL_STAGE)/rtl $(METAL_STAGE)/tb $(METAL_SRC)/
	rm -rf $(METAL_STAGE)

metal-sources: $(METAL_SRC)/rtl/fpu_apb.v $(METAL_SRC)/tb/drumlin_fpu_tb.sv

# ---------------------------------------------------------------------------
# Outputs after reset, from an unknown start
# ---------------------------------------------------------------------------

# The routed netlist of the revision, with the lanes as their RTL, which
# the revision leaves unchanged
METAL_NETLIST := $(METAL_BUILD)/drumlin_fpu_metal/final.v

own-xstate-metal: $(OWN_MODELS)
	$(call own_require,$(METAL_NETLIST),xstate-metal)
	@mkdir -p $(OWN_DIR)/xstate-metal
	cd $(OWN_DIR)/xstate-metal && $(OWN_SIM) --top top_reset_tb +check=xstate-metal +netlist=routed \
	    $(CURDIR)/tests/xstate/top_reset_tb.sv \
	    $(abspath $(METAL_NETLIST) $(LANE_RTL) $(OWN_MODELS) $(MACRO_MODEL))
