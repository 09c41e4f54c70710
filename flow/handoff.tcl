set top $::env(DESIGN_TOP)
set view $::env(VIEW)
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)

# DATABASE
# The final layout at one corner, with sign-off's parasitics. They are read
# before the constraints, so that the reference register of each port budget
# is chosen on the extracted clock tree, and again after them, since a load
# set later is timed wrongly until then. The LEF view's session loads them
# too, so that the end checks of the strict run find a timed design.
read_db $::env(RESULT_DIR)/final.odb
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Arrival of a rising clock edge at a register clock pin, midway between its
# early and late arrival, in the session's time unit.
proc clock_pin_arrival {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    set head "([get_name [get_clocks $clock]] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# A clock's mean arrival at its registers and its arrival at one pin, in ps.
proc arrivals {clock pin} {
    set scale [expr {[sta::unit_scale time] * 1e12}]
    list $clock $pin [expr {[mean_clock_arrival $clock] * $scale}] [expr {[clock_pin_arrival $clock $pin] * $scale}]
}

# The reference pin of each clock's port budgets in a written SDC.
proc reference_pins {sdc} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set pins {}
    foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {[dict exists $pins $clock] && [dict get $pins $clock] ne $pin} {
            error "$sdc counts $clock from two pins, [dict get $pins $clock] and $pin"
        }
        dict set pins $clock $pin
    }
    if {![dict size $pins]} {
        error "$sdc has no reference pin"
    }
    return $pins
}

switch -- $view {
    liberty {
        write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $output
    }
    constraints {
        # CONSTRAINTS
        # The constraints as this corner reads them, with every reference pin
        # resolved, and each clock's mean arrival at its registers.
        write_sdc $output
        set file [open $output.arrivals w]
        puts $file [list units [sta::unit_scale time] [sta::unit_scale capacitance]]
        dict for {clock pin} [reference_pins $output] {
            puts $file [arrivals $clock $pin]
        }
        close $file
    }
    arrivals {
        # ARRIVALS
        # Each clock's mean arrival at this corner, and that of the reference
        # pins chosen at another.
        set file [open $::env(REFERENCES)]
        set references [read $file]
        close $file
        set file [open $output w]
        foreach line [split [string trim $references] "\n"] {
            lassign $line clock pin
            if {$clock ne "units"} {
                puts $file [arrivals $clock $pin]
            }
        }
        close $file
    }
    abstract {
        # LEF VIEW
        # The exact shapes within a micron of the edge, as in the tile's view,
        # with the outline and the supply mesh on their own, since the view is
        # written over the bounding box and with supply pins at the edge.
        write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $output
        source $::env(FLOW_DIR)/settings.tcl
        set block [ord::get_db_block]
        set units [$block getDbUnitsPerMicron]
        set file [open $::env(SHAPES) w]
        set outline {}
        foreach point [[$block getDieAreaPolygon] getPoints] {
            lappend outline {*}[lmap value $point {expr {double($value) / $units}}]
        }
        puts $file [list outline {*}$outline]
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
                        continue
                    }
                    puts $file [list [$net getName] [$net getSigType] [[$box getTechLayer] getName] \
                        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]]
                }
            }
        }
        close $file
    }
    default {
        error "no hand-off view $view"
    }
}
