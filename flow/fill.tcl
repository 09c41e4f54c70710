source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/eco.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/../scenes.tcl

# FILL
# Every gap in the rows takes the widest decoupling cell that fits, and gaps
# of one or two sites take plain fillers.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# SAVE
write_db $results/fill.odb
write_def $results/fill.def

# REPORTS
detailed_route -check_only -output_drc $reports/fill_drc.rpt
use_extraction_rules $::env(RC_RULES)
extract_for_timing
report_scenes $reports/fill_scenes.txt
