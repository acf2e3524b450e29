# ============================================================================
# cts.tcl  Top clock trees, timing and hold repair
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl
source flow/snoop_filter/figures.tcl

set sdc_file $flow_sdc_file
load_stage 6_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Router settings that OpenROAD's commands do not cover
set tool_settings [env_or TOOL_SETTINGS ""]
if {$tool_settings ne ""} {
    source $tool_settings
}
set_wire_rc -clock -layer $clock_wire_layer

# ============================================================================
# Trees
# ============================================================================

# Each slice's Liberty view carries its own tree as clock tree paths, so the
# builder clocks the slice pins early by that much and the slices' registers
# switch with the top's own.
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -buf_list $clock_buffers -root_buf $clock_root_buffer

# ============================================================================
# Port budgets after the trees
# ============================================================================

# The budgets count from the mean clock arrival at the top's registers,
# which only the built tree gives.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

file mkdir $reports_dir
set balance [file join $reports_dir 7_cts_clocks.txt]
report_clock_latency -include_internal_latency -digits 1 > $balance
report_clock_skew -include_internal_latency -digits 1 >> $balance
stage_figures 7_cts_tree

# ============================================================================
# Setup and hold repair
# ============================================================================

# Setup is repaired at the slow corner and hold at both. The margins cover
# the detailed routes to come.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_skew -include_internal_latency -digits 1 >> $balance
report_checks -corner slow -path_delay max -group_path_count 3 \
    -format full_clock_expanded -digits 1 > [file join $reports_dir 7_cts_timing.txt]
report_checks -corner fast -path_delay min -group_path_count 3 \
    -format full_clock_expanded -digits 1 >> [file join $reports_dir 7_cts_timing.txt]

save_stage 7_cts
stage_figures 7_cts
