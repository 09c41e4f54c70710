# MODES AND CORNERS
# From the clock tree on, every stage times the functional and the shift mode
# at the slow and the fast corner, as sign-off does, so that repairs see the
# scan paths and the fast corner's hold. Each scene has a mode of its own, so
# that the driving cells of the constraints come from that scene's libraries.
set scenes [dict create \
    func_slow [list $::env(SDC_FILE) $::env(SLOW_LIBS)] \
    func_fast [list $::env(SDC_FILE) $::env(FAST_LIBS)] \
    shift_slow [list $::env(SDC_SHIFT) $::env(SLOW_LIBS)] \
    shift_fast [list $::env(SDC_SHIFT) $::env(FAST_LIBS)]]

# RESOLVED PORT REFERENCES
# The port budgets count from the register nearest the mean clock arrival.
# With all four scenes loaded, the constraints pick the register nearest at
# both corners together, which at the top's fast corner arrived 15 ps after
# that corner's own mean, so the flow read hold on the sample inputs 15 ps
# better than sign-off, which loads one corner at a time. From the route on,
# each scene reads its constraints as resolved on the built tree in a session
# of that corner alone (flow/references.tcl).
if {$::env(STAGE) in {route eco fill final}} {
    foreach scene [dict keys $scenes] {
        set resolved $::env(RESULT_DIR)/references/$scene.sdc
        if {![file readable $resolved]} {
            error "no resolved constraints for scene $scene at $resolved"
        }
        dict set scenes $scene [lreplace [dict get $scenes $scene] 0 0 $resolved]
    }
}

# The scan enable is held by case analysis in every mode, and the estimator
# gives a held net no wire, so its buffer tree looked sound however long its
# nets were. At the top the routed tree then broke the slew limit at 16 pins
# by up to 99 ps, and the routed ECO's design repair that this called for took
# 200 ps of setup on other nets. The design repair runs with the enable free.
proc repair_design_scan_enable_free {args} {
    dict for {scene files} $::scenes {
        set_mode $scene
        unset_case_analysis [get_ports $::scan_enable_port]
    }
    estimate_parasitics -placement
    repair_design {*}$args
    read_modes
    estimate_parasitics -placement
}

proc read_modes {} {
    dict for {scene files} $::scenes {
        read_sdc -mode $scene [lindex $files 0]
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $scene
            set_propagated_clock [all_clocks]
        }
    }
}

# Worst slack of one scene in ps, setup with max and hold with min.
proc scene_slack {scene side} {
    with_output_to_variable text {report_checks -scenes $scene -path_delay $side -format slack_only}
    set worst ""
    foreach {- value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

proc report_scenes {file} {
    set report [open $file w]
    puts $report [format "%-12s %10s %10s" scene setup hold]
    foreach scene [dict keys $::scenes] {
        puts $report [format "%-12s %10s %10s" $scene [scene_slack $scene max] [scene_slack $scene min]]
    }
    with_output_to_variable setup_tns {report_tns -max}
    with_output_to_variable hold_tns {report_tns -min}
    puts $report "setup [string trim $setup_tns]"
    puts $report "hold [string trim $hold_tns]"
    close $report
}

foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $lib
}
dict for {scene files} $scenes {
    set_mode $scene
    define_scene $scene -mode $scene -liberty [lindex $files 1]
}
read_modes

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)
