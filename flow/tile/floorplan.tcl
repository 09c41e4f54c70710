source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_verilog $results/synth.v
link_design $::env(DESIGN_TOP)

read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

# SCAN FLOPS
# The flops are swapped before the outline is sized, so that the starting
# utilization counts the larger scan flops.
source $::env(FLOW_DIR)/scan_swap.tcl

# OUTLINE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set loop_area 0.0
set loop_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "$loop_prefix*" [$inst getName]]} {
        set loop_area [expr {$loop_area + $area}]
        lappend loop_cells $inst
    }
}
set row_height [expr {double([[[ord::get_db] findMaster $tap_cell] getHeight]) / $units}]

# The rows start one row above the die's lower edge, end below its upper edge
# and keep a margin at both sides, so that no rail reaches the die's edge.
set rows [expr {int(floor($die_height / $row_height + 1e-6)) - 1}]
set core_bottom $row_height
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($cell_area / $core_utilization / $core_height / $width_step) * $width_step}]
if {[info exists fixed_core_width]} {
    set core_width $fixed_core_width
}
set die_width [expr {$core_width + 2 * $core_margin}]

initialize_floorplan -site $placement_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_bottom [expr {$core_margin + $core_width}] [expr {$core_bottom + $core_height}]]
source $::env(TRACKS_SCRIPT)
align_tracks_to_rows

set_routing_layers -signal $signal_layers -clock $clock_layers

# PINS
foreach group $pin_groups {
    lassign $group low high patterns
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -region $pin_edge:$low-$high
}
set closed_edges [lsearch -all -inline -not -exact {top bottom left right} $pin_edge]
place_pins -hor_layers $pin_layer -ver_layers $strap_layer -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    {*}[concat {*}[lmap edge $closed_edges { list -exclude $edge:* }]]

# LOOP REGION
# The band spans the core's width, since the tile is narrow, and lies in the
# middle of its height. Other cells may enter it, so that buffers on the loop's
# nets can stay beside their loads.
set loop_rows [expr {int(ceil($loop_area / $loop_density / $core_width / $row_height))}]
set loop_bottom [expr {$core_bottom + ($rows - $loop_rows) / 2 * $row_height}]
set loop_top [expr {$loop_bottom + $loop_rows * $row_height}]
set region [odb::dbRegion_create $block loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_margin * $units)}] [expr {round($loop_bottom * $units)}] \
    [expr {round(($core_margin + $core_width) * $units)}] [expr {round($loop_top * $units)}]
set group [odb::dbGroup_create $region loop]
foreach inst $loop_cells {
    $group addInst $inst
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# Rails on M1 and M2 follow the rows, and the M5 straps are the tile's supply
# pins, which the top's M6 straps land on.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]
pdngen

# CHECKS
# The scan inputs are open until the chain is stitched, so endpoints are
# checked after placement.
check_constraints $reports/floorplan_constraints.txt -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set core_area [expr {$core_width * $core_height}]
set report [open $reports/floorplan.txt w]
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um, $rows rows"
puts $report "cell area [format %.1f $cell_area] um2, utilization [format %.1f [expr {100 * $cell_area / $core_area}]]%"
puts $report "loop [llength $loop_cells] cells, [format %.1f $loop_area] um2, band y [format %.2f $loop_bottom] to [format %.2f $loop_top] um"
close $report

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def
