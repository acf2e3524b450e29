# ============================================================================
# pins.tcl  Top pins by port group and edge
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/snoop_filter/views.tcl

# Placed after the grid, so that no pin lands on a strap
load_stage 3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The west and east groups centre on the spine, the others on the die
set spine_ly [$die yMax]
set spine_uy [$die yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    set spine_ly [expr {min($spine_ly, [$box yMin])}]
    set spine_uy [expr {max($spine_uy, [$box yMax])}]
}
set middle(top)    [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle(bottom) $middle(top)
set middle(left)   [expr {($spine_ly + $spine_uy) / 2.0 / $dbu}]
set middle(right)  $middle(left)

foreach {group edge patterns window} $pin_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "pins: group $group matches no port"
    }
    set region [format "%s:%.3f-%.3f" $edge \
        [expr {$middle($edge) - $window / 2.0}] [expr {$middle($edge) + $window / 2.0}]]
    set_io_pin_constraint -pin_names $ports -region $region
    puts [format "pins: %-9s %4d ports on %s" $group [llength $ports] $region]
}

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

save_stage 4_pins
