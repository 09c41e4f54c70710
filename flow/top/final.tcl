source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/fill.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/../scenes.tcl

# HAND-OFF VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches. The constraints are written as each mode reads them on
# this layout, with the reference pin of the port budgets resolved.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc -mode func_slow $results/final_func.sdc
write_sdc -mode shift_slow $results/final_shift.sdc

# PARASITICS
use_extraction_rules $::env(RC_RULES)
extract_parasitics
write_spef $results/final.spef
read_spef $results/final.spef

# The first timing update prints the estimator's notes, which would otherwise
# land in the constraints check's report, so the scenes are timed first.
report_scenes $reports/final_scenes.txt

# CHECKS
check_placement
check_supplies
check_constraints $reports/final_constraints.txt
check_power_grid -net VDD
check_power_grid -net VSS
check_clock_slew $reports/final_clock_slew.txt $clock_pin_slew_limit
detailed_route -check_only -output_drc $reports/final_drc.rpt

# REPORTS
report_clock_skew > $reports/final_clock.txt
report_clock_latency >> $reports/final_clock.txt
foreach scene [dict keys $scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/final_${scene}_setup.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -fields {slew cap fanout} > $reports/final_${scene}_hold.txt
}

# The tap broadcast and the SRAM pins are the top's own long paths.
set block [ord::get_db_block]
set tiles {}
set rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        lappend tiles [$inst getName]
    } elseif {$master in [list $overlap_master $reorder_master]} {
        lappend rams [$inst getName]
    }
}
report_checks -path_delay max -to [get_pins -of_objects [get_cells $tiles] -filter "name =~ tap_*"] \
    -group_path_count 16 -format end > $reports/final_tap_write.txt
report_checks -path_delay max -to [get_pins -of_objects [get_cells $rams] -filter "direction == input"] \
    -group_path_count 8 -format end > $reports/final_sram.txt
report_checks -path_delay min -to [get_pins -of_objects [get_cells $rams] -filter "direction == input"] \
    -group_path_count 8 -format end >> $reports/final_sram.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
