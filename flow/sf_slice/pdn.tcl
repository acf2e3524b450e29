# ============================================================================
# pdn.tcl  Slice power grid, M1 rails to M5 straps
# ============================================================================

source flow/common/stage.tcl
source flow/sf_slice/settings.tcl
source flow/common/kit.tcl

load_stage 2_scan

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ============================================================================
# Core grid
# ============================================================================

# The M5 straps are the slice's supply pins. The top joins them from M6.
# The ring in the die margin ties the straps over the left macro column,
# which has no rows under it, to the rest of the grid.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers [list M1 M2]
add_pdn_connect -grid core -layers [list M2 $strap_layer]
add_pdn_connect -grid core -layers $ring_layers

# ============================================================================
# Macro grids
# ============================================================================

# The macros' supply pins are M4 bars across their width. The core straps
# cross them on M5, and this grid drops the vias.
define_pdn_grid -name macros -macro -cells [list $tag_master $retry_master] \
    -voltage_domains CORE -halo [list $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid macros -layers [list M4 $strap_layer]

pdngen

# Every macro supply pin on the grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            error "pdn: [$iterm getName] of [$inst getName] has no supply net"
        }
    }
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

save_stage 3_pdn
