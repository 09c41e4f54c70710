source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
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
global_route -verbose -congestion_report_file $reports/route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
check_placement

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
