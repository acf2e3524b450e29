# ============================================================================
# views_abstract.tcl  Abstract, netlist and constraints of the top
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

set lef_file     [env_or VIEW_LEF build/snoop_filter/views/$design.lef]
set netlist_file [env_or VIEW_NETLIST build/snoop_filter/views/$design.v]
set sdc_out_file [env_or VIEW_SDC build/snoop_filter/views/$design.sdc]

set ::clock_tree_built 1
load_stage final
read_sdc flow/snoop_filter/unread_inputs.sdc
file mkdir [file dirname $lef_file]

# Every layer that the top uses is blocked over its whole area, so a chip
# routes over it above M9 alone. The M9 straps stay its supply pins.
write_abstract_lef -bloat_occupied_layers $lef_file

# Netlist without fillers and taps
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $netlist_file

# Constraints as resolved on the routed tree
write_sdc $sdc_out_file

# The router's own end checks for a view session
set check_script [env_or STAGE_CHECKS ""]
if {$check_script ne ""} {
    set ::stage views
    source $check_script
}
