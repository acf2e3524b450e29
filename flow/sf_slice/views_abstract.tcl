# ============================================================================
# views_abstract.tcl  Abstract, netlist and constraints of the slice
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl

set view_stage   [env_or VIEW_STAGE final]
set lef_file     [env_or VIEW_LEF build/sf_slice/views/$design.lef]
set netlist_file [env_or VIEW_NETLIST ""]
set sdc_out_file [env_or VIEW_SDC ""]

set ::clock_tree_built [expr {$view_stage eq "final"}]
load_stage $view_stage
file mkdir [file dirname $lef_file]

# Every layer that the slice uses is blocked over its whole area, so the
# top routes over it on M6 and above alone.
write_abstract_lef -bloat_occupied_layers $lef_file

# Netlist without fillers and taps
if {$netlist_file ne ""} {
    set physical_only {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical_only [$master getName]
        }
    }
    write_verilog -remove_cells [lsort -unique $physical_only] $netlist_file
}

# Constraints as resolved on the routed tree
if {$sdc_out_file ne ""} {
    write_sdc $sdc_out_file
}

# The router's own end checks for a view session
set check_script [env_or STAGE_CHECKS ""]
if {$check_script ne ""} {
    set ::stage views
    source $check_script
}
