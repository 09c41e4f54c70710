source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# SPLICED LAYOUT
# Base B's routed top with the spares rewired and only the changed nets
# routed again, every other wire as it was. The database is read from that
# DEF, which holds no dont_touch, so the spares and tie nets get it again.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(FLOW_DIR)/../scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
use_extraction_rules $::env(RC_RULES)

set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_low$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# TIMING
# Base B's own report is the timing before the ECO.
file copy -force $::env(ECO_BASE)/reports/final_scenes.txt $reports/eco2_before.txt
extract_for_timing
report_scenes $reports/eco2_after.txt
report_checks -scenes func_slow -path_delay max -group_path_count 10 -format end > $reports/eco2_setup.txt
report_checks -scenes func_slow -path_delay max -fields {slew cap fanout} >> $reports/eco2_setup.txt
report_checks -scenes func_slow -path_delay max -through [get_pins spare_*/*] -fields {slew cap fanout} > $reports/eco2_spare_paths.txt
report_checks -scenes func_fast -path_delay min -through [get_pins spare_*/*] -fields {slew cap fanout} >> $reports/eco2_spare_paths.txt

# CHECKS
check_placement
check_supplies
check_constraints $reports/eco2_constraints.txt
check_clock_slew $reports/eco2_clock_slew.txt $clock_pin_slew_limit
puts "ECO 2: $spares spare gates held dont_touch"

# SAVE
write_db $results/fill.odb
write_def $results/fill.def
