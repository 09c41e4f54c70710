# Fails on any gap that the timer finds in the constraints: unconstrained
# endpoints, unclocked registers, ports without delays, loops.
proc check_constraints {report args} {
    check_setup -verbose {*}$args > $report
    if {[file size $report] > 0} {
        error "constraints are incomplete, see $report"
    }
}

# Fails on a cell whose supply pin is on no net.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are on no net, the first [lindex $open 0]"
    }
}

# The pins of the clock network, from the clock ports through the tree's
# buffers and gates to the register clock pins.
proc clock_network_pins {} {
    set pins {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [get_nets -quiet -of_objects $source]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    lappend nets [get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return $pins
}

# Fails on a clock pin whose slew exceeds the limit in any scene, and writes
# the worst pins of each scene to the report.
proc check_clock_slew {report limit} {
    set pins [clock_network_pins]
    set file [open $report w]
    set over 0
    foreach scene [get_scenes] {
        set scene [get_name $scene]
        set ranked {}
        foreach pin $pins {
            with_output_to_variable text {report_slews -scenes $scene $pin}
            set worst 0.0
            foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
                set worst [expr {max($worst, $value)}]
            }
            lappend ranked [list $worst [get_full_name $pin]]
        }
        set ranked [lsort -real -decreasing -index 0 $ranked]
        set failing 0
        foreach entry $ranked {
            if {[lindex $entry 0] > $limit} {
                incr failing
            }
        }
        incr over $failing
        puts $file [format "%-12s %d clock pins, worst slew %.2f ps at %s, %d over %s ps" \
            $scene [llength $pins] {*}[lindex $ranked 0] $failing $limit]
        foreach entry [lrange $ranked 0 4] {
            puts $file [format "    %8.2f  %s" {*}$entry]
        }
    }
    close $file
    if {$over} {
        error "$over clock pin slews over $limit ps, see $report"
    }
}
