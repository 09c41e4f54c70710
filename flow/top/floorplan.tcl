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

# SCAN FLOPS
# The constraints name registers of the crossings, so they are read after the
# swap has made those registers anew.
source $::env(FLOW_DIR)/scan_swap.tcl

read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE)

# UNIT GEOMETRY
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc size_of {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
lassign [size_of $tile_master] tile_width tile_height
lassign [size_of $overlap_master] ram_width ram_height
lassign [size_of $reorder_master] bank_width bank_height
set track_pitch [ord::dbu_to_microns [[$tech findLayer $horizontal_pin_layer] getPitch]]

# The tile's abstract sets the unit's width, so the outline follows the tile.
# Rows of units line up because the tile and its SRAM are equally tall. The
# pitches are whole sites across and whole M4 tracks up, so that macros sit on
# the site grid and their M4 pins on tracks.
if {abs($tile_height - $ram_height) > 0.001} {
    error "the tile is $tile_height um tall and the overlap SRAM $ram_height um"
}
set pitch_x [snap_up [expr {$ram_width + $feeder_channel + $tile_width + $unit_channel}] $site_width]
set pitch_y [snap_up [expr {$tile_height + $unit_channel}] $track_pitch]
set margin_x [snap_up [expr {$unit_channel / 2}] $site_width]
set margin_y [snap_up [expr {$unit_channel / 2}] $track_pitch]
set tile_offset [snap_up [expr {$ram_width + $feeder_channel}] $site_width]
set unit_width [expr {$tile_offset + $tile_width}]

proc unit_origin {place} {
    global pitch_x pitch_y margin_x margin_y
    lassign $place row column
    list [expr {$column * $pitch_x + $margin_x}] [expr {$row * $pitch_y + $margin_y}]
}

# OUTLINE
# The bounding box holds 6 x 4 unit places, and the notch is exactly its
# northeast quarter, columns 3 to 5 of rows 2 and 3.
set die_width [expr {6 * $pitch_x}]
set die_height [expr {4 * $pitch_y}]
set notch_x [expr {3 * $pitch_x}]
set notch_y [expr {2 * $pitch_y}]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -site $placement_site -die_area $outline -core_area $outline

# The rows fill the outline, and the highest ends 18 nm below its top edge, so
# that its M2 rail's end at the notch broke the end-of-line keep-out against
# the outline's corner (the router's cell check). Rows within one row height
# of the top edge go.
set top_edge [ord::microns_to_dbu $die_height]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $top_edge - ([$box yMax] - [$box yMin])} {
        odb::dbRow_destroy $row
        incr dropped
    }
}
if {$dropped == 0} {
    error "no row within a row height of the top edge, so the rule above is out of date"
}
source $::env(TRACKS_SCRIPT)
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
proc index_of {inst} {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "no index in the macro name [$inst getName]"
    }
    scan $index %d
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set tiles {}
set overlap_rams {}
set reorder_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
        lappend tiles $inst
    } elseif {$master eq $overlap_master} {
        lappend overlap_rams $inst
    } elseif {$master eq $reorder_master} {
        lappend reorder_rams $inst
    }
}
set tile_count [llength $tiles]
if {$tile_count < 12 || $tile_count > 16 || [llength $overlap_rams] != $tile_count || [llength $reorder_rams] != 4} {
    error "expected 12 to 16 tiles with an overlap SRAM each and 4 reorder SRAMs, found\
        $tile_count, [llength $overlap_rams] and [llength $reorder_rams]"
}

# Tile k and the SRAM of feeder k share unit place k. The SRAM is mirrored so
# that its pins face the feeder channel and the tile's pins across it. A tile
# stands on its own track grid (settings), so its feeder channel is up to one
# grid step wider than the plain offset.
set taken {}
foreach inst [concat $tiles $overlap_rams] {
    set index [index_of $inst]
    set master [[$inst getMaster] getName]
    if {$index >= $tile_count || [dict exists $taken $master,$index]} {
        error "macro [$inst getName] has index $index, which is out of range or taken"
    }
    dict set taken $master,$index 1
    lassign [unit_origin [lindex $tile_places $index]] x y
    if {$master eq $tile_master} {
        place_fixed $inst [snap_up [expr {$x + $tile_offset}] $tile_grid_x] $y R0
    } else {
        place_fixed $inst $x $y MY
    }
}

# The reorder SRAMs stand in two stacks of two, back to back in the middle of
# region S: banks 0 and 1 in the west stack with their pins west, banks 2 and
# 3 mirrored in the east stack with their pins east. The logic then lies on
# both sides, each open to a unit channel. With the stacks at the region's
# edges, facing each other, the logic between them had 4,245 tracks out of
# its 31 um gap for 5,924 nets, and global routing overflowed. The banks of a
# stack stand a gap apart, and so do the two stacks (settings).
lassign [unit_origin $region_s_place] x y
set middle [snap_up [expr {$x + $unit_width / 2 - $bank_width}] $site_width]
foreach inst $reorder_rams {
    set bank [index_of $inst]
    if {$bank > 3 || [dict exists $taken bank,$bank]} {
        error "reorder SRAM [$inst getName] has bank $bank, which is out of range or taken"
    }
    dict set taken bank,$bank 1
    set level [expr {$y - $stack_gap / 2 + ($bank % 2) * ($bank_height + $stack_gap)}]
    if {$bank < 2} {
        place_fixed $inst [expr {$middle - $stack_gap_x / 2}] $level R0
    } else {
        place_fixed $inst [expr {$middle + $bank_width + $stack_gap_x / 2}] $level MY
    }
}

# MACRO CHECKS
# Every macro is fixed, on the manufacturing grid, inside the outline and
# clear of the notch and of every other macro.
proc shared_area {first second} {
    set width [expr {min([lindex $first 2], [lindex $second 2]) - max([lindex $first 0], [lindex $second 0])}]
    set height [expr {min([lindex $first 3], [lindex $second 3]) - max([lindex $first 1], [lindex $second 1])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0}
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set grid [$tech getManufacturingGrid]
set bounding_box [list 0 0 [ord::microns_to_dbu $die_width] [ord::microns_to_dbu $die_height]]
set notch [list [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] {*}[lrange $bounding_box 2 3]]
set macros [concat $tiles $overlap_rams $reorder_rams]
set faults {}
foreach inst $macros {
    set box [box_of $inst]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "$name is not fixed"
    }
    if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    set area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    if {[shared_area $box $bounding_box] < $area || [shared_area $box $notch] > 0} {
        lappend faults "$name lies outside the outline"
    }
    foreach other $macros {
        if {$other ne $inst && [shared_area $box [box_of $other]] > 0} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
}

# REGIONS
# Region W holds the input side and the ring, and region S the scheduler, the
# LMS and the reorder buffer. Each feeder stays in its channel between its
# SRAM's pins and its tile's pins. Registers keep their module's name and join
# the region by it; the logic between them follows them. Names are matched
# without the escapes of the netlist.
proc fence {name box modules} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set pattern "^([join $modules |])\\."
    set members 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "region $name: no instance of $modules"
    }
    return $members
}

# The two regions take their whole unit places, channel halves included, so
# that region S keeps room for its logic beside the four SRAMs.
proc place_box {place} {
    global pitch_x pitch_y
    lassign $place row column
    list [expr {$column * $pitch_x}] [expr {$row * $pitch_y}] [expr {($column + 1) * $pitch_x}] [expr {($row + 1) * $pitch_y}]
}

set region_report {}
lappend region_report "region_w [fence region_w [place_box $region_w_place] $region_w_modules]"
lappend region_report "region_s [fence region_s [place_box $region_s_place] $region_s_modules]"
for {set index 0} {$index < $tile_count} {incr index} {
    lassign [unit_origin [lindex $tile_places $index]] x y
    set box [list [expr {$x + $ram_width}] $y [expr {$x + $tile_offset}] [expr {$y + $tile_height}]]
    lappend region_report "feeder_$index [fence feeder_$index $box [list "$feeder_module\\\[$index\\\]"]]"
}

# TAPS
# Every row piece, the short ones in the feeder channels too, ends in a tap
# cell on each side.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo

# POWER GRID
source $::env(FLOW_DIR)/power_grid.tcl
source $::env(FLOW_DIR)/bump_sources.tcl

# PINS
# Samples, the core clock and the core reset enter region W from the west.
# Decisions leave under region S. The ring and scan pins take the south edge
# of the first column.
proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set w_low [expr {$pitch_y + $margin_y}]
set s_low [expr {2 * $pitch_x + $margin_x}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$w_low-[expr {$w_low + $tile_height}]
set_io_pin_constraint -pin_names [port_names $south_pins_s] -region bottom:$s_low-[expr {$s_low + $unit_width}]
set_io_pin_constraint -pin_names [port_names $south_pins_corner] -region bottom:$margin_x-[expr {$margin_x + $unit_width}]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
    -corner_avoidance $pin_corner_margin -min_distance $pin_spacing_tracks -min_distance_in_tracks

# CHECKS
# The scan inputs are open until the chains are stitched, so endpoints are
# checked after placement.
check_constraints $reports/floorplan_constraints.txt -no_input_delay -no_output_delay \
    -multiple_clock -no_clock -loops -generated_clocks
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set report [open $reports/floorplan.txt w]
puts $report [format "bounding box %.3f x %.3f um, notch %.3f x %.3f um, area %.0f um2" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $area]
puts $report [format "unit pitch %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f and %.3f um" \
    $pitch_x $pitch_y $tile_width $tile_height [expr {$pitch_x - $unit_width}] [expr {$pitch_y - $tile_height}]]
puts $report [format "feeder channel %.3f um" [expr {$tile_offset - $ram_width}]]
puts $report "region members: [join $region_report {, }]"
close $report

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def
