source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
source $::env(FLOW_DIR)/regions.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/place.odb
source $::env(FLOW_DIR)/../scenes.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# SRAMS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, clocked far
# from the registers that feed them, so their clock pins leave the net until
# the register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $overlap_master $reorder_master]} {
        set pin [$inst findITerm $sram_clock_pin]
        lappend sram_pins [list $pin [$pin getNet]]
        $pin disconnect
    }
}

# CLOCK TREE
clock_tree_synthesis -max_sink_slew $clock_pin_slew_limit -sink_clustering_size $clock_cluster_size \
    -max_skew $clock_skew_limit -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -distance_between_buffers $clock_buffer_distance

# A few trunk buffers still drive five or six loads spread over 80 to 115 um
# and miss the slew limit at the slow corner. Each driver of a clock pin over
# the limit is made the strongest buffer, which the tree takes in its stride.
proc mend_clock_slew {scene limit strongest} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $strongest]
    set resized {}
    foreach pin [clock_network_pins] {
        if {[get_property $pin direction] ne "input"} continue
        with_output_to_variable text {report_slews -scenes $scene $pin}
        set worst 0.0
        foreach {- value} [regexp -all -inline {[0-9.]+:([0-9.]+)} $text] {
            set worst [expr {max($worst, $value)}]
        }
        if {$worst <= $limit} continue
        set net [[$block findITerm [get_full_name $pin]] getNet]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]
                    && [$driver getMaster] ne $master && [$driver getName] ni $resized} {
                $driver swapMaster $master
                lappend resized [$driver getName]
            }
        }
    }
    puts "clock slew: [llength $resized] tree buffers made $strongest"
}

# SRAMS BESIDE THE LEAVES
# Each SRAM gets a buffer of its own beside the leaf buffer nearest its clock
# pin, among the leaves under the net that it left. The new buffer takes the
# leaf buffer's input net, so the SRAM is clocked with those registers. The
# clock pin loads as much as 25 registers, which broke the slew limit on a
# shared leaf net (186 ps at the slow corner).
proc leaf_drivers {root} {
    set drivers {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver NULL
        set register_loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr register_loads
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {$register_loads && $driver ne "NULL"} {
            lappend drivers $driver
        }
    }
    return $drivers
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    error "clock cell [$inst getName] has no $direction pin"
}

set sram_report {}
set index 0
foreach entry $sram_pins {
    lassign $entry pin root
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach driver [leaf_drivers $root] {
        set x [[$driver getBBox] xMin]
        set y [[$driver getBBox] yMin]
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $driver
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        error "no leaf buffer under [$root getName] for [[$pin getInst] getName]"
    }
    set master [[ord::get_db] findMaster $sram_clock_buffer]
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [signal_pin $buffer INPUT] connect [[signal_pin $best INPUT] getNet]
    [signal_pin $buffer OUTPUT] connect $net
    $pin connect $net

    # The buffer starts just outside the macro edge that holds the pin, and
    # legalization takes it to the nearest row.
    set macro_box [[$pin getInst] getBBox]
    set step [ord::microns_to_dbu [expr {$row_halo + 0.5}]]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set x [expr {[$macro_box xMin] - $step - [$master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $step}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend sram_report [format "%s beside %s (%s), %.1f um away" [[$pin getInst] getName] [$best getName] \
        [$master getName] [ord::dbu_to_microns $best_gap]]
    incr index
}
global_connect

# SCAN ORDER
source $::env(FLOW_DIR)/scan_common.tcl
source $::env(FLOW_DIR)/scan_reorder.tcl

# ROOT BUFFERS BESIDE THEIR PORTS
# The tree builder put core_clk's root buffer 74 um from the port, and the
# port's driver (BUFx4 in the constraints) then reached it at 66 ps, over the
# clock-pin limit. Each root buffer moves to its port, and the strong root
# drives the long wire instead.
foreach clock {core_clk ring_clk} {
    set bterm [$block findBTerm $clock]
    lassign [port_centre $clock] port_x port_y
    foreach iterm [[$bterm getNet] getITerms] {
        set root [$iterm getInst]
        set master [$root getMaster]
        set die [$block getDieArea]
        set x [expr {min(max($port_x - [$master getWidth] / 2, [$die xMin]), [$die xMax] - [$master getWidth])}]
        set y [expr {min(max($port_y - [$master getHeight] / 2, [$die yMin]), [$die yMax] - [$master getHeight])}]
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        puts "clock root [$root getName] moved beside port $clock"
    }
}

# TREE BUFFERS INTO THEIR REGIONS
settle_clock_buffers

# PORT BUDGETS
# The constraints are read again on the built tree, so that the port delays
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
mend_clock_slew func_slow [expr {$clock_pin_slew_limit - 5}] $clock_root_buffer
settle_regions
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_design_scan_enable_free
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
with_crossing_hold_margin {
    repair_timing -hold -hold_margin $hold_margin
}
set_dont_use $hold_delay_cells
settle_regions
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies
check_constraints $reports/cts_constraints.txt

# REPORTS
estimate_parasitics -placement
set report [open $reports/cts_sram_clocks.txt w]
puts $report [join $sram_report \n]
close $report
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
