# CHECKS AT THE END
# The layout tool ends a strict run with these checks. Limits are checked from
# the clock tree on, and setup and hold from the ECO on, which mends the last
# misses of the routed design.
#
# From the clock tree on both corners are loaded, and the fast libraries repeat
# the slow ones' cells (STA-9719). Each scene names its own libraries, so that
# message may pass there. The technology LEF gives M5 density bounds, which
# the router reports as applied by no step (DRT-9890). Metal density is a rule
# of the fill and not of this block's sign-off, so that message may pass where
# the design is routed. The kit has no antenna rules, so the antenna check
# finds nothing by construction (ANT-9700). It stays in the flow and that
# message may pass.
switch -- $::env(STAGE) {
    floorplan {
        check_run {power_grid clocked}
    }
    place {
        check_run {placement power_grid clocked timed}
    }
    cts {
        check_run -allow STA-9719 {placement power_grid clocked timed limits}
    }
    route {
        check_run -allow {STA-9719 DRT-9890 ANT-9700} {placement power_grid clocked timed routed route_violations antennas}
    }
    eco - fill - final {
        check_run -allow {STA-9719 DRT-9890 ANT-9700} {placement power_grid clocked timed routed route_violations antennas setup hold limits}
    }
    abstract - references {
        check_run {clocked timed}
    }
    default {
        error "no end checks for stage $::env(STAGE)"
    }
}

source [file join [file dirname [info script]] layout_hooks.tcl]
source $::env(STAGE_SCRIPT)
