# ============================================================================
# grt.tcl  Top global route and repair on routed estimates
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl
source flow/snoop_filter/figures.tcl

set sdc_file $flow_sdc_file
set ::clock_tree_built 1
load_stage 7_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# Router settings that OpenROAD's commands do not cover
set tool_settings [env_or TOOL_SETTINGS ""]
if {$tool_settings ne ""} {
    source $tool_settings
}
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

# Signals on M2 to M7 only: M8 and M9 carry the supply mesh and the bumps.
set congestion [file join $reports_dir 8_grt_congestion.rpt]
file delete $congestion
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
stage_figures 8_grt_initial [overflow_count $congestion]

# ============================================================================
# Repair on the routes
# ============================================================================

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# The setup repair's new buffers come after the slew repair. On the first
# top with spare cells 21 of their nets missed the 320 ps slew limit once
# routed, by up to 60 ps, and the routed-database repair of them left shorts
# at the register region's east edge, so the slew repair runs once more.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

report_checks -corner slow -path_delay max -group_path_count 3 \
    -format full_clock_expanded -digits 1 > [file join $reports_dir 8_grt_timing.txt]
report_checks -corner fast -path_delay min -group_path_count 3 \
    -format full_clock_expanded -digits 1 >> [file join $reports_dir 8_grt_timing.txt]

save_stage 8_grt
stage_figures 8_grt [overflow_count $congestion]
