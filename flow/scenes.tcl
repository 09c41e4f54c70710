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

# HOLD MARGIN AT CROSSINGS
# A level may keep a larger hold margin, crossing_hold_margin in its
# settings, on the paths whose timing another view moves: those from the
# level's data inputs, whose budgets count from the mean clock arrival, and
# those into and out of its hardened blocks (crossing_blocks, master names),
# which the level times through the blocks' views and flat timing through
# their netlists. The margin is set as hold uncertainty on the capturing clock
# pins, which replaces the clocks' own there, so the pins get the clocks'
# uncertainty plus the difference of the two margins. The constraints' hold
# uncertainty must be one figure in every scene.
proc crossing_capture_clock_pins {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set sources {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input" && [get_full_name $port] ni [concat $clock_ports $::scan_enable_port]} {
            lappend sources $port
        }
    }
    set blocks {}
    foreach block $::crossing_blocks {
        set blocks [concat $blocks [get_cells -filter "ref_name == $block" *]]
    }
    foreach block $blocks {
        set sources [concat $sources [get_pins -of_objects $block -filter "direction == output"]]
    }
    set pins {}
    foreach cell [concat $blocks [get_cells -of_objects [get_fanout -from $sources -endpoints_only]]] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

proc constraints_hold_uncertainty {} {
    set values {}
    dict for {scene files} $::scenes {
        set file [open [lindex $files 0]]
        set text [read $file]
        close $file
        foreach {- value} [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-hold\s+([0-9.]+)\s} $text] {
            lappend values [expr {double($value)}]
        }
    }
    set values [lsort -unique -real $values]
    if {[llength $values] != 1} {
        error "the constraints give hold uncertainties of \"$values\", not one figure"
    }
    return [lindex $values 0]
}

# Runs a script with the crossing margin on, and takes it off again, so that
# written constraints and reports keep the constraints' own uncertainty.
proc with_crossing_hold_margin {script} {
    if {![info exists ::crossing_hold_margin]} {
        return [uplevel 1 $script]
    }
    set pins [crossing_capture_clock_pins]
    if {![llength $pins]} {
        error "no capturing clock pins found for the crossing hold margin"
    }
    set uncertainty [expr {[constraints_hold_uncertainty] + $::crossing_hold_margin - $::hold_margin}]
    puts "crossing hold margin: [llength $pins] clock pins at $uncertainty hold uncertainty"
    dict for {scene files} $::scenes {
        set_mode $scene
        set_clock_uncertainty -hold $uncertainty $pins
    }
    set code [catch {uplevel 1 $script} result options]
    dict for {scene files} $::scenes {
        set_mode $scene
        unset_clock_uncertainty -hold $pins
    }
    return -options $options $result
}

# SLEW MENDING
# A repeater placed by the setup repair may drive a wire close to the slew
# limit by the estimates, and the routes then run it over (at the top, a
# BUFx12f drove 131 um to the next one and reached 323.8 ps against 320 at
# SS). The design repair for one such pin re-plans hundreds of nets against
# the repair's own targets, which are tighter than the libraries' limits, and
# took 80 ps of setup. Each load pin that breaks its slew limit gets one
# buffer instead, halfway between it and its driver. The buffers are named
# load_slew, as the design repair's are, and are placed later by the caller.
# Returns the number of buffers; a broken limit of another kind is left to
# the design repair.
proc mend_slew_violators {buffer} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set block [ord::get_db_block]
    set mended 0
    foreach {- name} [regexp -all -inline -line {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $text] {
        set pin [get_pins $name]
        if {![llength $pin]} {
            error "slew mending: no pin $name"
        }
        if {[get_property $pin direction] ne "input"} continue
        set split [string last / $name]
        set load [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
        set driver ""
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "no driver on the net of $name"
        }
        lassign [$load getAvgXY] - load_x load_y
        lassign [$driver getAvgXY] - driver_x driver_y
        set units [$block getDbUnitsPerMicron]
        set x [expr {($load_x + $driver_x) / 2.0 / $units}]
        set y [expr {($load_y + $driver_y) / 2.0 / $units}]
        set new [insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location [list $x $y] \
            -buffer_name load_slew -net_name load_slew]
        puts "slew mending: [get_full_name $new] before $name at ($x, $y)"
        incr mended
    }
    return $mended
}
