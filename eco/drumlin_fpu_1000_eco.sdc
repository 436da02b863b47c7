# ---------------------------------------------------------------------------
# drumlin_fpu_1000_eco.sdc
# Constraints of the chip-top revision, 1.0 GHz grade
# ---------------------------------------------------------------------------

# The base's constraints, with the revised budgets of the store bus,
# completion and load return in func mode. st_ready keeps its 42%. A later
# set_input_delay or set_output_delay on the same port, clock and edge
# replaces the base's.
source [file join [file dirname [info script]] .. constraints drumlin_fpu_1000.sdc]

if {$mode eq "func"} {
    # Load return
    top_budget input  $core_outside $core_period 0.48 [get_ports {ld_valid ld_thread ld_data*}]

    # Store bus and completion
    top_budget output $core_outside $core_period 0.52 [get_ports {st_valid st_thread st_data* st_byte_en* cmp_valid cmp_thread}]
}
