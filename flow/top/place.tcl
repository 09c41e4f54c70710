source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
source $::env(FLOW_DIR)/regions.tcl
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
set block [ord::get_db_block]

# FIRST PLACEMENT
# A quick placement by wire length alone gives the flop positions for the chains.
global_placement -density $place_density
source $::env(FLOW_DIR)/scan_stitch.tcl

# PORT BUFFERS
# The scan enable is held by case analysis in both modes, so buffer_ports
# passes it by. It gets its buffer here and its tree from repair_design, which
# runs with the enable free, since the estimator gives a held net no wire.
buffer_ports -inputs -outputs
insert_buffer -net $scan_enable_port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_enable_buffer \
    -net_name scan_enable_buffered

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
# A base whose settings give a spare plan places its clusters here, once the
# design's cells have their places and before repair and legalization.
if {[info exists spare_mix]} {
    source $::env(FLOW_DIR)/../spares.tcl
    insert_spares $reports/place_spares.txt
}
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
settle_regions
detailed_placement
repair_timing -setup
settle_regions
detailed_placement
check_placement -verbose

# CHECKS
global_connect
check_supplies
check_constraints $reports/place_constraints.txt
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
# The tap write runs from one register in region S to the next-taps register
# of every tile, so each tile's worst tap path is listed, and the SRAM paths
# after them.
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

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
set tap_report $reports/place_tap_write.txt
report_checks -path_delay max -to [get_pins -of_objects [get_cells $tiles] -filter "name =~ tap_*"] \
    -fields {slew cap fanout} > $tap_report
foreach tile [lsort -dictionary $tiles] {
    report_checks -path_delay max -to [get_pins $tile/tap_*] -format end >> $tap_report
}
report_checks -path_delay max -to [get_pins -of_objects [get_cells $rams] -filter "direction == input"] \
    -group_path_count 8 -format end > $reports/place_sram.txt
report_checks -path_delay max -from [get_pins -of_objects [get_cells $rams] -filter "direction == output"] \
    -group_path_count 8 -format end >> $reports/place_sram.txt
report_checks -path_delay max -to [get_pins -of_objects [get_cells $rams] -filter "direction == input"] \
    -fields {slew cap fanout} >> $reports/place_sram.txt

set counts [dict create cell 0 tap 0 macro 0 slvt 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[$master getName] eq $tap_cell} {
        dict incr counts tap
    } else {
        dict incr counts cell
        if {[string match *_SL [$master getName]]} {
            dict incr counts slvt
        }
    }
}
set report [open $reports/place_cells.txt w]
puts $report [format "%d placed cells, %d taps, %d macros, SLVT %.1f%% of the cells" [dict get $counts cell] \
    [dict get $counts tap] [dict get $counts macro] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cell]}]]
close $report

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# EQUIVALENCE COPY
# The equivalence check compares functional mode. Each tile's scan input goes
# back to its port as in the RTL, and the scan outputs, which the RTL partly
# ties low, are no outputs of the design.
foreach tile $tiles {
    regexp {u_tile_(\d+)} $tile -> index
    set input [[$block findInst $tile] findITerm scan_in]
    $input disconnect
    $input connect [[$block findBTerm "scan_in\[$index\]"] getNet]
}
set scan_outputs [get_ports {scan_out[*]}]
foreach clock {core_clk ring_clk} {
    unset_output_delay -clock $clock $scan_outputs
}
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $results/place_equivalence.v
