# ============================================================================
# layout_checks.tcl  Router's own checks at the end of each stage
# ============================================================================

# Sourced by the stages through STAGE_CHECKS, with ::stage set. The checks
# decide the exit code of a run under --run-record or --no-guess.
switch -- $::stage {
    1_floorplan {
        check_run {clocked timed}
    }
    3_pdn {
        check_run power_grid
    }
    5_place - 6_stitch {
        check_run {placement power_grid clocked timed}
    }
    7_cts - 8_grt {
        check_run {placement power_grid clocked timed}
    }
    9_route - 10_eco - 11_fill - 11_patch - 12_repair - 13_fill {
        check_run {placement power_grid routed route_violations clocked timed}
    }
    views {
        # A view session reads the constraints without input drivers, so
        # its own hold figures at input registers are not the block's.
        check_run {clocked timed}
    }
}
