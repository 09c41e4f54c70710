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
