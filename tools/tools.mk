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
