# CHECKS AT THE END
# The layout tool ends a strict run with these checks. Hold, limits and setup
# are left to the reports until the clock tree is built.
switch -- $::env(STAGE) {
    floorplan {
        check_run {power_grid clocked}
    }
    place {
        check_run {placement power_grid clocked timed}
    }
    abstract {
        check_run {clocked timed}
    }
    default {
        error "no end checks for stage $::env(STAGE)"
    }
}

source $::env(STAGE_SCRIPT)
