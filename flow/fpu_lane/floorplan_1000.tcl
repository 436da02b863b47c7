# ---------------------------------------------------------------------------
# floorplan_1000.tcl
# Lane outline of the 1.0 GHz grade
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan.tcl]

# The grade keeps the 900 MHz grade's outline, so that both grades have the
# same die and pins. Synthesized at 1,000 ps, the lane has 0.2% more cell
# area, which widened the core by one site (83.700 um for 83.646 um).
set ::env(CORE_AREA) "2.160 2.160 81.486 81.540"
set ::env(DIE_AREA)  "0.000 0.000 83.646 83.700"
puts "Lane outline of the 900 MHz grade: core $::env(CORE_AREA), die $::env(DIE_AREA)"
