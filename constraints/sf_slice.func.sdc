# ============================================================================
# sf_slice.func.sdc  Slice partition, functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]
set period 1000

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk_mesh -period $period [get_ports clk_mesh]
set_clock_uncertainty -setup 30 [get_clocks clk_mesh]
set_clock_uncertainty -hold  10 [get_clocks clk_mesh]

# The static slice number gets its input delay from a virtual clock, so that
# every port has one. set_max_delay alone bounds its paths.
create_clock -name static_inputs -period $period

# ============================================================================
# Variation, drivers and loads
# ============================================================================

source [file join $constraints_dir derates.sdc]

# Timing views are written without the drivers, or every arc would carry the
# delay of the clock port's buffer.
if {![info exists ::timing_view] || !$::timing_view} {
    source [file join $constraints_dir drivers.sdc]
}

# Output loads from the budget file
source [file join $constraints_dir sf_slice.budget.tcl]
dict for {group budget} $slice_budget {
    set outputs [dict get $budget outputs]
    if {[llength $outputs]} {
        set_load [dict get $budget load] [get_ports $outputs]
    }
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode runs with scan_en low, so scan flops take D and clock gates
# follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port budgets on clk_mesh
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_mesh]

# Every group of the budget file
dict for {group budget} $slice_budget {
    set inputs  [dict get $budget inputs]
    set outputs [dict get $budget outputs]
    set arrival  [expr {$period * [dict get $budget arrival] / 100}]
    set external [expr {$period * (100 - [dict get $budget required]) / 100}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $arrival [get_ports $inputs]
        set_input_delay {*}$outside -min 0        [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $external [get_ports $outputs]
        set_output_delay {*}$outside -min 0         [get_ports $outputs]
    }
}

# ============================================================================
# Slice number
# ============================================================================

# cfg_slice_id is tied at the top and never changes while the clock runs, so
# it has no clocked budget and no hold relation. One period bounds the few
# gates from it to the registers that carry the slice number.
set_input_delay -clock static_inputs 0 [get_ports cfg_slice_id]
set_max_delay $period -ignore_clock_latency -from [get_ports cfg_slice_id]
set_false_path -hold -from [get_ports cfg_slice_id]
