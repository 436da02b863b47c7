# -----------------------------------------------------------------------------
# top_pnr.tcl
# laypnr settings kept in the top's database
# -----------------------------------------------------------------------------

# Sourced after the top's floorplan. laypnr's repairs otherwise sharpen the
# edges of nets into and over hardened blocks against crosstalk, which no
# limit of the project asks for. At the top's global route that put 14,817
# buffers on 12,845 nets (RSZ-9972: 9,637 nets into or over blocks) and took
# the overflow from 204 to 24,389. With the noise cures off the same repair
# inserted 18. The setting stays in the database for every later step.
set_signoff_parts -noise_cures 0
