# ============================================================================
# pins.tcl  Top pins as release 1.1 placed them
# ============================================================================

source flow/common/stage.tcl
source flow/snoop_filter/settings.tcl
source flow/common/kit.tcl
source flow/common/pin_table.tcl
source flow/snoop_filter/views.tcl

load_stage 3_pdn

# Chip integration holds release 1.1's abstract, so every port keeps its
# pin exactly, and a port that the table lacks stops the stage.
set new_ports [place_table_pins $pin_table]
if {[llength $new_ports] > 0} {
    error "pins: [llength $new_ports] ports are not in $pin_table: [lrange $new_ports 0 9]"
}

save_stage 4_pins
