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
# Setup below zero, hold below its margin or a broken slew, load or fanout
# limit in any scene calls for a round of repair. Otherwise the routed design
# passes unchanged.
report_scenes $reports/eco_before.txt
set misses {}
foreach scene [dict keys $scenes] {
    if {[scene_slack $scene max] < 0} {
        lappend misses "$scene setup"
    }
    if {[scene_slack $scene min] < $hold_margin} {
        lappend misses "$scene hold"
    }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $limits] ne ""} {
    lappend misses limits
}

# REPAIR
set report [open $reports/eco.txt w]
if {[llength $misses]} {
    puts $report "misses before the ECO: [join $misses {, }]"
    repair_routed_design $hold_margin $::env(RC_RULES) $bottom_layer $top_layer [expr {"limits" in $misses}]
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
