# ============================================================================
# views_sdc.tcl  Constraints of one mode on the routed slice
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl

set sdc_out_file [env_or VIEW_SDC build/sf_slice/views/${design}_shift.sdc]

# The mode comes from SDC_FILE. On the built tree each port delay names the
# register clock pin that carries the mean arrival.
set ::clock_tree_built 1
load_stage final

file mkdir [file dirname $sdc_out_file]
write_sdc $sdc_out_file

# The router's own end checks for a view session
set check_script [env_or STAGE_CHECKS ""]
if {$check_script ne ""} {
    set ::stage views
    source $check_script
}
