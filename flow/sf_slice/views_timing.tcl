# ============================================================================
# views_timing.tcl  Liberty and SPEF of the slice, one corner
# ============================================================================

# Run once for each corner, in a session of its own: with several corners
# loaded, every view would take the slow corner's clock-to-output. A placed
# stage gives early views on estimated wires and ideal clocks for the top.

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl

set corner     [env_or VIEW_CORNER tt]
set view_stage [env_or VIEW_STAGE final]
set lib_file   [env_or VIEW_LIB build/sf_slice/views/${design}_$corner.lib]
set spef_file  [env_or VIEW_SPEF ""]
set routed     [expr {$spef_file ne ""}]

need_file [file join $kit_dir kit.tcl] "kit lists"
source [file join $kit_dir kit.tcl]
set_thread_count $threads

define_corners $corner
foreach lib [concat $kit_cell_lib($corner) $kit_macro_lib($corner)] {
    read_liberty -corner $corner $lib
}
read_db [file join $results_dir $view_stage.odb]
source [file join $kit_platform setRC.tcl]

# The functional constraints without the input drivers, whose delay would
# otherwise sit in every arc of the model
set ::timing_view 1
set ::clock_tree_built $routed
read_sdc $sdc_file

file mkdir [file dirname $lib_file]
if {$routed} {
    extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
    write_spef $spef_file
    read_spef -corner $corner $spef_file
} else {
    estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name [file rootname [file tail $lib_file]] \
    -cell_name $design $lib_file

set summary [file rootname $lib_file].timing.txt
report_checks -path_delay max -digits 1 > $summary
report_checks -path_delay min -digits 1 >> $summary

# The router's own end checks for a view session
set check_script [env_or STAGE_CHECKS ""]
if {$check_script ne ""} {
    set ::stage views
    source $check_script
}
