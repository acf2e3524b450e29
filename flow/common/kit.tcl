# ============================================================================
# kit.tcl  Technology, libraries and corners for layout
# ============================================================================

# Expects kit_dir (folder written by scripts/kit.tcl) and threads.

if {![file exists [file join $kit_dir kit.tcl]]} {
    error "kit: [file join $kit_dir kit.tcl] is missing; build the kit lists first"
}
source [file join $kit_dir kit.tcl]

set_thread_count $threads

# ============================================================================
# Corners
# ============================================================================

# Slow for setup and repair, fast for hold. The macros have one typical
# view, which every corner's list names.
define_corners slow fast
foreach lib [concat $kit_cell_lib(ss) $kit_macro_lib(ss)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $kit_cell_lib(ff) $kit_macro_lib(ff)] {
    read_liberty -corner fast $lib
}

# ============================================================================
# Physical views, for a stage that starts from a netlist
# ============================================================================

proc kit_read_lefs {} {
    read_lef $::kit_tech_lef
    foreach lef [concat $::kit_cell_lef $::kit_macro_lef] {
        read_lef $lef
    }
}

# ============================================================================
# Wires and barred cells, once a design is loaded
# ============================================================================

proc kit_finish {} {
    source [file join $::kit_platform setRC.tcl]

    # DFFHQx4 and DFFLQx4 have no scan twin. The x1p and xp cells are the
    # platform's own bar.
    set_dont_use {
        DFFHQx4_ASAP7_75t_*
        DFFLQx4_ASAP7_75t_*
        *x1p*_ASAP7_75t_*
        *xp*_ASAP7_75t_*
    }
}
