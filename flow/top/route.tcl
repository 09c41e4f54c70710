source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
source $::env(FLOW_DIR)/regions.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/../scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# GLOBAL ROUTE
set overflow_edge_limit 10

# A few gcell edges in the unit channel east of region S, where the decision
# and gradient wires of the eastern tiles cross, stay one track short however
# long the router works. The route goes on with those and fails on any wider
# overflow, and the detailed router detours round them.
proc overflow_edges {report} {
    set file [open $report]
    set edges [regexp -all {violation type} [read $file]]
    close $file
    return $edges
}

global_route -verbose -allow_congestion -congestion_report_file $reports/route_congestion.rpt
set overflow [overflow_edges $reports/route_congestion.rpt]
puts "global route: $overflow gcell edges over capacity"
if {$overflow > $overflow_edge_limit} {
    error "global route leaves $overflow gcell edges over capacity, see $reports/route_congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
# The design repair here buffered 56,640 nets against crosstalk over the
# tiles, which no limit asks for, and overflowed a fifth of the die. The tree
# stage has already repaired slew and load, so only timing is repaired here.
estimate_parasitics -global_routing
report_scenes $reports/route_global_scenes.txt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
settle_regions
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement
set overflow [overflow_edges $reports/route_congestion_repaired.rpt]
puts "global route after repair: $overflow gcell edges over capacity"
if {$overflow > $overflow_edge_limit} {
    error "global route leaves $overflow gcell edges over capacity after repair"
}

# The detailed route takes most of the run, so it starts only on global routes
# that meet setup within the floor in every scene.
estimate_parasitics -global_routing
report_scenes $reports/route_repaired_scenes.txt
foreach scene [dict keys $scenes] {
    set slack [scene_slack $scene max]
    if {$slack < $global_route_slack_floor} {
        error "$scene misses setup by [expr {-$slack}] ps on the repaired global routes, see $reports/route_repaired_scenes.txt"
    }
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $reports/route_antennas.txt

# CHECKS
global_connect
check_supplies
check_constraints $reports/route_constraints.txt

# SAVE
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $results/route.odb
write_def $results/route.def

# REPORTS
use_extraction_rules $::env(RC_RULES)
extract_for_timing
report_scenes $reports/route_scenes.txt
check_clock_slew $reports/route_clock_slew.txt $clock_pin_slew_limit
report_clock_skew > $reports/route_clock.txt
report_clock_latency >> $reports/route_clock.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/route_timing.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $reports/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
report_design_area > $reports/route_area.txt
