# ============================================================================
# pins.tcl  Slice pins on the edge that faces the spine
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/common/pin_table.tcl

# Placed after the grid, so that no pin lands on a strap
load_stage 3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Inner edges of the two tag columns
set column_from [$die xMin]
set column_to [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tag_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $die_middle} {
        set column_from [expr {max($column_from, [$box xMax])}]
    } else {
        set column_to [expr {min($column_to, [$box xMin])}]
    }
}

# Release 1.1's pins stay where chip integration has them. Only ports that
# its table lacks are placed anew, and these may only be of the credit
# group, above the compare region.
set new_ports [place_table_pins $pin_table]
foreach name $new_ports {
    if {![string match $free_pins $name]} {
        error "pins: $name is not in $pin_table and not of the group $free_pins"
    }
}
if {[llength $new_ports] > 0} {
    set pin_from [expr {double($column_from) / $dbu + $macro_halo}]
    set pin_to [expr {double($column_to) / $dbu - $macro_halo}]
    set_io_pin_constraint -pin_names [get_ports $new_ports] \
        -region [format "%s:%.3f-%.3f" $pin_edge $pin_from $pin_to]
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

save_stage 4_pins
