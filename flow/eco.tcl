source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/../scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
use_extraction_rules $::env(RC_RULES)
extract_for_timing

# MISSES ON THE ROUTED DESIGN
# Setup below zero, hold below its margin (the crossing margin where the level
# keeps one) or a broken slew, load or fanout limit in any scene calls for a
# round of repair. Otherwise the routed design passes unchanged.
proc routed_misses {} {
    set misses {}
    foreach scene [dict keys $::scenes] {
        if {[scene_slack $scene max] < 0} {
            lappend misses "$scene setup"
        }
        if {[with_crossing_hold_margin {scene_slack $scene min}] < $::hold_margin} {
            lappend misses "$scene hold"
        }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    if {[string trim $limits] ne ""} {
        lappend misses limits
    }
    return $misses
}
report_scenes $reports/eco_before.txt
set misses [routed_misses]
set notes {}

# SLEW MENDING
# Where the level names a mending buffer (slew_mend_buffer), each load pin
# over its slew limit gets one buffer halfway along its wire, and only these
# buffers are placed and routed. The other cells are locked meanwhile, so
# that no routed cell moves. The design repair then runs only if a limit is
# still broken.
if {"limits" in $misses && [info exists slew_mend_buffer]} {
    set block [ord::get_db_block]
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    global_route -start_incremental
    set mended [mend_slew_violators $slew_mend_buffer]
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    set overflow [global_route_overflow -end_incremental]
    if {$overflow > 0} {
        error "the slew mending's global route ends with overflow $overflow"
    }
    detailed_route -output_drc $reports/eco_mend_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    extract_for_timing
    lappend notes "slew mending: $mended buffers before the load pins over their slew limit"
    set misses [routed_misses]
}

# REPAIR
set report [open $reports/eco.txt w]
foreach note $notes {
    puts $report $note
}
if {[llength $misses]} {
    puts $report "misses before the ECO: [join $misses {, }]"
    with_crossing_hold_margin {
        repair_routed_design $hold_margin $::env(RC_RULES) $bottom_layer $top_layer [expr {"limits" in $misses}]
    }
    extract_for_timing
} else {
    puts $report "no misses on the routed design, so the ECO changes nothing"
}
close $report
report_scenes $reports/eco_after.txt

# CHECKS
global_connect
check_supplies
check_placement
check_constraints $reports/eco_constraints.txt
check_clock_slew $reports/eco_clock_slew.txt $clock_pin_slew_limit

# SAVE
write_db $results/eco.odb
write_def $results/eco.def
