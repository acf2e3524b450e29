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
    5_place {
        check_run {placement power_grid clocked timed}
    }
}
