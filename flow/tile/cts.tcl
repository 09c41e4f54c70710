source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/place.odb
source $::env(FLOW_DIR)/../scenes.tcl
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -max_sink_slew $clock_pin_slew_limit -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_skew_limit

# PORT BUDGETS
# The constraints are read again on the built tree, so that the port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# TIMING REPAIR
repair_design_scan_enable_free
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies
check_constraints $reports/cts_constraints.txt

# REPORTS
estimate_parasitics -placement
report_scenes $reports/cts_scenes.txt
check_clock_slew $reports/cts_clock_slew.txt $clock_pin_slew_limit
report_clock_skew > $reports/cts_clock.txt
report_clock_latency >> $reports/cts_clock.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt

# SAVE
write_db $results/cts.odb
write_def $results/cts.def
