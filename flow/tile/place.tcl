source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/floorplan.odb
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

# FIRST PLACEMENT
# A quick placement by wire length alone gives the flop positions for the chain.
global_placement -density $place_density -skip_io
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs

# PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS
# A base whose settings give a spare plan places its clusters here, once the
# design's cells have their places and before repair and legalization.
if {[info exists spare_mix]} {
    source $::env(FLOW_DIR)/../spares.tcl
    insert_spares $reports/place_spares.txt
}
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# CHECKS
global_connect
check_supplies
check_constraints $reports/place_constraints.txt
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/place_timing.txt
report_checks -path_delay max -to [get_pins $loop_prefix*/D] -group_path_count 10 \
    -fields {slew cap fanout} > $reports/place_loop.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# THRESHOLD FLAVORS
set block [ord::get_db_block]
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr cells
    if {[string match *_$loop_cell_vt [$master getName]]} {
        incr slvt_cells
    }
}
set report [open $reports/place_cells.txt w]
puts $report "$cells cells, $slvt_cells of them $loop_cell_vt ([format %.1f [expr {100.0 * $slvt_cells / $cells}]]%)"
close $report

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# EQUIVALENCE COPY
# The equivalence check compares functional mode, where the scan output that
# the RTL ties low is not an output of the design.
unset_output_delay -clock core_clk [get_ports $scan_out_port]
odb::dbBTerm_destroy [$block findBTerm $scan_out_port]
write_verilog $results/place_equivalence.v
