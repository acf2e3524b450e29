# ============================================================================
# grt.tcl  Global route and repair on routed estimates
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/sf_slice/figures.tcl

set sdc_file $flow_sdc_file
set ::clock_tree_built 1
load_stage 7_cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Overflow as the count of crowded places in the congestion report
proc overflow_count {report_file} {
    if {![file exists $report_file]} {
        return 0
    }
    set in [open $report_file]
    set count [regexp -all -line {^violation type} [read $in]]
    close $in
    return $count
}

# ============================================================================
# Route
# ============================================================================

set congestion [file join $reports_dir 8_grt_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
stage_figures 8_grt_initial [overflow_count $congestion]

# ============================================================================
# Repair on the routes
# ============================================================================

# The same margins as after the tree: detailed routing moved hold at the
# fast corner by up to 6 ps either way on this slice.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

report_checks -corner slow -path_delay max -path_group $clock_port \
    -format full_clock_expanded -digits 1 > [file join $reports_dir 8_grt_timing.txt]
report_checks -corner fast -path_delay min -path_group $clock_port \
    -format full_clock_expanded -digits 1 >> [file join $reports_dir 8_grt_timing.txt]

save_stage 8_grt
stage_figures 8_grt [overflow_count $congestion]
