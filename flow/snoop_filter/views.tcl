# ============================================================================
# views.tcl  Timing views of the slice for each corner
# ============================================================================

# Expects the settings and the kit's corners. The abstract LEF is read only
# by the floorplan, and the databases carry it from there.
need_file $slice_lef "abstract of $slice_master"
foreach corner {slow fast} {
    need_file $slice_lib($corner) "$corner timing view of $slice_master"
    read_liberty -corner $corner $slice_lib($corner)
}
