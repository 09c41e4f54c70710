# LAYOUT TOOL HOOKS
# Commands of the layout tool that OpenROAD lacks, under the names that the
# flow's stages call. Another layout tool replaces this file alone.

# TRACKS
proc align_tracks_to_rows {} {
    align_tracks
}

# EXTRACTION
# The result goes to the timer without a list of couplings, which the flow's
# stages never write out.
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc extract_for_timing {{rules {}}} {
    if {$rules eq {}} {
        extract_parasitics -for_timing
    } else {
        extract_parasitics -for_timing -ext_model_file $rules
    }
}

# REPAIR ON THE ROUTED DESIGN
# Repairs setup and hold, then routes the changed nets again incrementally. A
# level whose ECO sets ::routed_repair_setup_margin (ps) asks the repair to
# keep that much setup slack as well. The repair also runs its own design
# repair, whose slew targets on long nets and on nets into or over macros are
# tighter than the libraries' limits: on a top whose limits all held, it still
# buffered 591 nets and took 40 ps of setup. It runs only where
# repair_limits is set, that is where a library or constraint limit is broken.
proc repair_routed_design {hold_margin rules bottom_layer top_layer {repair_limits 1}} {
    set margin {}
    if {[info exists ::routed_repair_setup_margin]} {
        set margin [list -setup_margin $::routed_repair_setup_margin]
    }
    set design {}
    if {!$repair_limits} {
        set design -skip_design
    }
    repair_routed_timing -hold_margin $hold_margin {*}$margin {*}$design -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# GLOBAL ROUTE WITH ITS OVERFLOW
# Runs the global router and returns the total overflow of its final
# congestion report. The router writes its congestion report file only when
# a route ends over capacity, so a file would stay from an earlier run; the
# figure is read from the router's own final table instead, and a missing
# table is an error. The router prints that table only when verbose.
proc global_route_overflow {args} {
    with_output_to_variable text {global_route -verbose {*}$args}
    puts -nonewline $text
    set final [string first "Final congestion report" $text]
    if {$final < 0 || ![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
            [string range $text $final end] -> overflow]} {
        error "the global router printed no final congestion report"
    }
    return $overflow
}

# DESIGN RULES ON THE ROUTED LAYOUT
# Checks the whole routed layout against the rules as the router does and
# returns the number of violations and the nets that they name. A report that
# cannot be read is an error.
proc check_routed_rules {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^violation type:} $text]
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $nets} {
            lappend nets $name
        }
    }
    list $count $nets
}
