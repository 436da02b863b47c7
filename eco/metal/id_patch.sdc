# ---------------------------------------------------------------------------
# id_patch.sdc
# No timing for the patch's mapping
# ---------------------------------------------------------------------------

# The patch is combinational and is timed in the layout, where its wires
# and the cells it takes are known.
