# ============================================================================
# pins.tcl  Slice pins on the edge that faces the spine
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl
source flow/common/pin_table.tcl

# Placed after the grid, so that no pin lands on a strap
load_stage 3_pdn

# Release 2.0's pins stay where chip integration has them, so every port
# must be in the table
set new_ports [place_table_pins $pin_table]
if {[llength $new_ports] > 0} {
    error "pins: [join $new_ports {, }] not in $pin_table"
}

save_stage 4_pins
