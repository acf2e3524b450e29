# ============================================================================
# views_sdc.tcl  Constraints of one mode on the routed top
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

set sdc_out_file [env_or VIEW_SDC build/snoop_filter/views/${design}_shift.sdc]

# The mode comes from SDC_FILE. On the built tree each port delay names the
# register clock pin that carries the mean arrival.
set ::clock_tree_built 1
load_stage final
read_sdc flow/snoop_filter/unread_inputs.sdc

file mkdir [file dirname $sdc_out_file]
write_sdc $sdc_out_file

# The router's own end checks for a view session
set check_script [env_or STAGE_CHECKS ""]
if {$check_script ne ""} {
    set ::stage views
    source $check_script
}
