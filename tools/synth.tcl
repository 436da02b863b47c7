# ---------------------------------------------------------------------------
# synth.tcl
# gatesyn script for the lane and the top
# ---------------------------------------------------------------------------

# Run from the repository root as
#   gatesyn tools/synth.tcl TOP OUTPUT_DIR
# with SYNTH_SOURCES, SYNTH_SDC, SYNTH_LIBS, SYNTH_LEFS, SYNTH_DONT_USE,
# SYNTH_BLACKBOXES and SYNTH_THREADS in the environment (see tools.mk).

lassign $argv top output
file mkdir $output

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} { return [string trim $::env($name)] }
    return $default
}

set_thread_count [setting SYNTH_THREADS 1]

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The first Liberty sets the units (ps, fF), so the macro's (ns, pF) is last.
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_lef {*}[setting SYNTH_LEFS]

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ---------------------------------------------------------------------------
# Register rules
# ---------------------------------------------------------------------------

# Every register stores the value of the source, for the equivalence checker
# and the scan swap.
set_design_rules -same_polarity

# The lane copies each bypass code into one register per 16-bit operand group
# (byp_a_copy, byp_b_copy, byp_c_copy). They are equal from reset on, and
# must stay apart so each select net is driven locally.
set_register_policy keep
set_keep_registers

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set options [list -top $top]
foreach module [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}[setting SYNTH_SOURCES]

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $output/$top.v
write_register_record $output/registers.tsv

report_results                          > $output/results.rpt
report_cell_usage -flat                 > $output/cells.rpt
report_design_area                      > $output/area.rpt
report_wns -digits 1                    > $output/timing.rpt
report_tns -digits 1                   >> $output/timing.rpt
report_checks -path_count 20 -digits 1 >> $output/timing.rpt
