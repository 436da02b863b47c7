# ---------------------------------------------------------------------------
# tools.mk
# Command lines of the implementation tools
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Run as: $(SYNTH_RUN) TOP OUTPUT_DIR, with the SYNTH_* settings exported
SYNTH_RUN = gatesyn tools/synth.tcl

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

PNR_EXE = /usr/local/bin/laypnr

# The open flow's makefile, with the router standing in for OpenROAD
FLOW_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# A stand-alone script in the router's session
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Settings of the top's layout that the router keeps in its database,
# sourced after the floorplan
TOP_PNR_SETTINGS = tools/top_pnr.tcl

# Clock tree options, ahead of the skew bound in ps. Unbounded, the tree
# builder spends skew on data paths.
PNR_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew

# Setup moves of the top's repairs after the clock tree and at global route.
# With buffering allowed, the repair took out and put back about 1,000
# buffers on paths that already met (rows 2b of its table), and the new
# ones landed up to 50 um from their loads in the east channel: global
# route overflow 730 to 1,330 where sizing alone left 270, with 100 ps of
# setup slack at global route.
PNR_TOP_SETUP_MOVES = size,swap,vt_swap

# Repair options of the chip-top revision: only the cells of failing paths
# change. Without them the repair after the pin move resized 880 cells on
# paths that met.
PNR_ECO_REPAIR_OPTIONS = -few_cells

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_EMPTY :=
EQUIV_COMMA := ,
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)

# Flat reference of the RTL, run as
#   $(call EQUIV_REFERENCE,TOP,LIBS,REMOVED_PORTS,OUTPUT,SOURCES)
# The output's .boxes file holds the macros, which are compared at their pins.
EQUIV_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) \
                  $(addprefix --remove-port ,$(3)) --findings $(4).findings -o $(4) $(5)

# Job file from a template, run as $(call EQUIV_JOB,TEMPLATE,LIBS) > JOB.
# The lane's RTL-to-netlist job starts from EQUIV_LANE_TEMPLATE.
EQUIV_LANE_TEMPLATE := tools/eqcheck_lane.yaml
EQUIV_JOB = sed -e "s|@LIBERTY_FILES@|$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip \
                $(foreach lib,$(2),'$(lib)')))|" -e "s|@THREADS@|$(THREADS)|" $(1)

# Run as $(EQUIV_RUN) JOB from the job's folder. The checker refuses a path
# through a symbolic link and inputs in its own folder, so the folder must be
# the resolved one and the inputs one level below it.
EQUIV_RUN = eqcheck --config

# ---------------------------------------------------------------------------
# Checks beyond sign-off, in scripts/own.mk
# ---------------------------------------------------------------------------

# Four-state simulation of a netlist with the kit's cell models, run as
# $(OWN_SIM) --top TB FILES. The specify blocks are left out.
OWN_SIM = poppy sim -nospecify --threads $(OWN_THREADS) --build-threads $(OWN_THREADS)

# Options of $(OWN_SIM) that start every register of one module in a random
# two-state value: $(call OWN_SIM_RANDOM_START,SEED,MODULE)
OWN_SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# A timing session of its own, for the flat timing of both levels
OWN_TIMER = $(PNR_EXE) -exit -no_init -threads $(OWN_THREADS)

# ---------------------------------------------------------------------------
# Presence
# ---------------------------------------------------------------------------

# Fails with the name of the first implementation tool that is missing
TOOL_COMMANDS := gatesyn $(PNR_EXE) poppy eqcheck

check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null 2>&1 || { echo "CI FAIL: missing tool $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOL_COMMANDS)"

.PHONY: check-tools

# Two netlists of one top compared register by register, with no input
# held, run as $(call EQUIV_NETLISTS,GOLDEN,CANDIDATE,TOP,LIBS,REPORT) from
# the resolved folder that holds both inputs one level below
EQUIV_NETLISTS = eqcheck $(1) $(2) --top $(3) $(addprefix --lib ,$(4)) --paired \
                 --clock clk --clock apb_pclk --report $(5) --threads $(THREADS) --wall 1800
