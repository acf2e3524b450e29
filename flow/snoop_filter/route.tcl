# ============================================================================
# route.tcl  Top detailed route
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl
source flow/snoop_filter/figures.tcl

set sdc_file $flow_sdc_file
set ::clock_tree_built 1
load_stage 8_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

set markers_file [file join $reports_dir 9_route_drc.rpt]
detailed_route -output_drc $markers_file -verbose 1
set markers [drt::detailed_route_num_drvs]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 9_route

extract_parasitics -for_timing -ext_model_file [file join $kit_platform rcx_patterns.rules]
stage_figures 9_route - $markers
