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
