# ---------------------------------------------------------------------------
# drumlin_fpu_1000.sdc
# Top-level timing constraints of the 1.0 GHz grade
# ---------------------------------------------------------------------------

# Units are ps and fF, those of the ASAP7 libraries.

set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period [dict get {func 1000  shift 10000} $mode]
set apb_period  [dict get {func 10000 shift 10000} $mode]

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan enable is low in func and high in shift
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

# Inputs are driven by a BUFx2. The layout and one flat timing run take
# the data inputs as ideal instead (IDEAL_INPUTS), with no driving cell and
# a 0 ps transition, which arrives earliest and so bounds hold for any
# driver. The clock pins keep the BUFx2 in both, because the clock roots'
# transition sets the skew between the register tree and the load return
# branch.
set ideal_inputs 0
if {[info exists ::IDEAL_INPUTS]} {
    set ideal_inputs $::IDEAL_INPUTS
} elseif {[info exists ::env(IDEAL_INPUTS)]} {
    set ideal_inputs $::env(IDEAL_INPUTS)
}
if {$ideal_inputs} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk apb_pclk}]
    set_input_transition 0 [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The cells' own 320 ps slew limit, set on the output ports as well, so that
# the layout's repairs size the drivers of the long store port wires
set_max_transition 320 [all_outputs]

# The scan enable reaches every scan flip-flop and is held by case analysis
# in func mode. A fanout bound makes the repairs build its buffer tree: left
# to the slew estimate, one inverter drove 443 enables with 1 ns of slew.
set_max_fanout 64 [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Each budget is the share of its clock's period spent outside the unit,
# counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

# The layout takes the inputs' earliest arrival INPUT_HOLD_MARGIN ps ahead
# of the budget's, as a hold margin for the routed wires of the input
# paths alone. Sign-off and the flat timing runs leave it at 0.
set ::top_input_hold_margin 0
if {[info exists ::env(INPUT_HOLD_MARGIN)]} {
    set ::top_input_hold_margin $::env(INPUT_HOLD_MARGIN)
}

proc top_budget {direction outside period share ports} {
    set_${direction}_delay {*}$outside -max [expr {round($share * $period)}] $ports
    set_${direction}_delay {*}$outside -min [expr {$direction eq "input" ? -$::top_input_hold_margin : 0}] $ports
}

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_presetn}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

top_budget input  $apb_outside $apb_period 0.50 $apb_inputs
top_budget output $apb_outside $apb_period 0.50 $apb_outputs

if {$mode eq "func"} {
    # Issue and credit return
    top_budget input  $core_outside $core_period 0.45 [get_ports {iss_valid iss_instr* iss_thread}]
    top_budget output $core_outside $core_period 0.45 [get_ports iss_credit*]

    # Load return
    top_budget input  $core_outside $core_period 0.40 [get_ports {ld_valid ld_thread ld_data*}]

    # Store bus and completion
    top_budget input  $core_outside $core_period 0.42 [get_ports st_ready]
    top_budget output $core_outside $core_period 0.42 [get_ports {st_valid st_thread st_data* st_byte_en* cmp_valid cmp_thread}]

    top_budget input  $core_outside $core_period 0.50 [get_ports {rst_n scan_en scan_in*}]
    top_budget output $core_outside $core_period 0.50 [get_ports scan_out*]
} else {
    top_budget input  $core_outside $core_period 0.50 [get_ports {iss_valid iss_instr* iss_thread ld_* st_ready
                                                                   rst_n scan_en scan_in*}]
    top_budget output $core_outside $core_period 0.50 [get_ports {iss_credit* st_valid st_thread st_data* st_byte_en*
                                                                   cmp_* scan_out*}]
}

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# rst_n is asserted asynchronously into its synchronizer, whose two flops
# re-time the release, so its path is bounded to two core periods and has no
# hold check. The input delay counts from the mean clock arrival at the
# registers (about 500 ps after the tree), which one period would not leave
# room for.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports rst_n]
# Hold on the asynchronous rst_n is covered by the synchronizer
set_false_path -hold -from [get_ports rst_n]

# apb_presetn likewise, bounded to one APB period
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
# Hold on the asynchronous apb_presetn is covered by the synchronizer
set_false_path -hold -from [get_ports apb_presetn]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

# clk and apb_pclk come from separate pins in both modes and meet only at the
# 2-flop synchronizers of the mode and flag handshake, so the crossings stay
# asynchronous in shift too. Each is bounded to one core period so the
# handshake round trip stays predictable.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
# No hold check into the APB synchronizers
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# Bound of the crossings into the core domain
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
# No hold check into the core synchronizers
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
