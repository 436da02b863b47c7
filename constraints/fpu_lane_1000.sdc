# ---------------------------------------------------------------------------
# fpu_lane_1000.sdc
# Lane timing constraints of the 1.0 GHz grade
# ---------------------------------------------------------------------------

# Units are ps and fF, those of the ASAP7 libraries.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set period [dict get {func 1000 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register-file macro has a typical view only, so its own delays get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# The lane's timing views for the top leave scan enable free, so that one
# model holds the arcs of both modes.
if {![info exists ::env(LANE_VIEW)]} {
    # Scan enable is low in func and high in shift
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

# A timing view written with a driving cell counts that cell into every arc,
# clock latency included, so the views leave it to the top.
if {![info exists ::env(LANE_VIEW)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Each budget is the share of the period spent outside the lane, counted
# from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc lane_budget {direction share ports} {
    upvar outside outside period period
    set_${direction}_delay {*}$outside -max [expr {round($share * $period)}] $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}

if {$mode eq "func"} {
    # Slot controls leave top registers in DEC and take the whole of DST to
    # cross the die, then are registered at the lane pin.
    lane_budget input 0.60 [get_ports {ctl_valid ctl_load ctl_ld_slot* ctl_wr_addr*
                                       ctl_neg_prod ctl_neg_add ctl_rnd* ctl_byp_*
                                       ctl_store}]

    # Read addresses and enables run unregistered from the top's DEC register
    # into the macros' address latches, which need 50 ps of setup.
    lane_budget input 0.55 [get_ports {ctl_rd_addr_* ctl_rd_en_*}]

    # Partner operands arrive through the crossbar into the Booth recoding,
    # whose register sits inside the lane.
    lane_budget input 0.55 [get_ports {xop_a_in* xop_c_in*}]

    # Own operands leave after the operand register and the bypass, about
    # 330 ps inside, and must reach the partner's recoding in the same cycle.
    lane_budget output 0.70 [get_ports {xop_a_out* xop_c_out*}]

    # Load data takes a cycle of wire from the west channel and is registered
    # at the pin. The reset comes from a top register near the lane row.
    lane_budget input 0.50 [get_ports {ld_valid ld_slot* ld_data* rst}]

    # Store data and flags leave from registers
    lane_budget output 0.50 [get_ports {st_data* flg_raised*}]

    lane_budget input  0.50 [get_ports {scan_en scan_in*}]
    lane_budget output 0.50 [get_ports scan_out*]
} else {
    lane_budget input  0.50 [all_inputs -no_clocks]
    lane_budget output 0.50 [all_outputs]
}
