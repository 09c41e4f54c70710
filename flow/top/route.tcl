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
# Detailed routing starts only from global routes with no gcell edge over
# capacity, before and after the repair.
set overflow_limit 0

set overflow [global_route_overflow -allow_congestion -congestion_report_file $reports/route_congestion.rpt]
puts "global route: overflow $overflow"
if {$overflow > $overflow_limit} {
    error "global route ends with overflow $overflow, see $reports/route_congestion.rpt"
}

# REPAIR ON GLOBAL ROUTES
# The design repair here buffered 56,640 nets against crosstalk over the
# tiles, which no limit asks for, and overflowed a fifth of the die. The tree
# stage has already repaired slew and load, so only timing is repaired here.
estimate_parasitics -global_routing
report_scenes $reports/route_global_scenes.txt
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
with_crossing_hold_margin {
    repair_timing -hold -hold_margin $hold_margin
}
set_dont_use $hold_delay_cells
global_route -start_incremental
settle_regions
detailed_placement
set overflow [global_route_overflow -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt]
check_placement
puts "global route after repair: overflow $overflow"
if {$overflow > $overflow_limit} {
    error "global route ends with overflow $overflow after repair, see $reports/route_congestion_repaired.rpt"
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
