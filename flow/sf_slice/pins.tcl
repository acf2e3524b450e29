# ============================================================================
# pins.tcl  Slice pins on the edge that faces the spine
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl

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

# Every pin above the compare region, the clock at its middle
set pin_from [expr {double($column_from) / $dbu + $macro_halo}]
set pin_to [expr {double($column_to) / $dbu - $macro_halo}]
set middle [expr {($pin_from + $pin_to) / 2}]
set_io_pin_constraint -pin_names [get_ports $clock_port] -region [format "%s:%.3f-%.3f" \
    $pin_edge [expr {$middle - $clock_pin_window / 2}] [expr {$middle + $clock_pin_window / 2}]]
set_io_pin_constraint -pin_names [all_inputs -no_clocks] \
    -region [format "%s:%.3f-%.3f" $pin_edge $pin_from $pin_to]
set_io_pin_constraint -pin_names [all_outputs] \
    -region [format "%s:%.3f-%.3f" $pin_edge $pin_from $pin_to]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

save_stage 4_pins
