# ============================================================================
# views_timing.tcl  Liberty and SPEF of the top, one corner
# ============================================================================

# Run once for each corner, in a session of its own, with the slice's view
# of the same corner: with several corners loaded, every view would take the
# slow corner's clock-to-output.

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl

set corner     [env_or VIEW_CORNER tt]
set lib_file   [env_or VIEW_LIB build/snoop_filter/views/${design}_$corner.lib]
set spef_file  [env_or VIEW_SPEF build/snoop_filter/views/${design}_$corner.spef]
set slice_view [env_or SLICE_LIB build/sf_slice/views/${slice_master}_$corner.lib]

need_file [file join $kit_dir kit.tcl] "kit lists"
need_file $slice_view "$corner timing view of $slice_master"
source [file join $kit_dir kit.tcl]
set_thread_count $threads

define_corners $corner
foreach lib [concat $kit_cell_lib($corner) $kit_macro_lib($corner) [list $slice_view]] {
    read_liberty -corner $corner $lib
}
read_db [file join $results_dir final.odb]
source [file join $kit_platform setRC.tcl]

# The functional constraints without the input drivers, whose delay would
# otherwise sit in every arc of the model
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
read_sdc flow/snoop_filter/unread_inputs.sdc

file mkdir [file dirname $lib_file]
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
write_spef $spef_file
read_spef -corner $corner $spef_file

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
