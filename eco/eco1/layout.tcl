source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/../checks.tcl
source $::env(FLOW_DIR)/regions.tcl
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# RELEASED DATABASE
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/../scenes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
use_extraction_rules $::env(RC_RULES)

# The timer takes no new pin on an extracted net, so the edits come first and
# the timing before the ECO is the released layout's own report.
file copy -force $::env(ECO_BASE)/reports/final_scenes.txt $reports/eco1_before.txt

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

# Every net that loses or gains a pin is routed again.
proc touch {net} {
    dict set ::touched [$net getName] 1
}

# FREE SITES
# The fill goes, and is put back around the new cells once they are placed.
remove_fillers
global_route -start_incremental

# NEW CELLS
# Each cell starts at the centre of its loads and of the drivers of the nets
# that it reuses, as the patch gives it.
set touched [dict create]
set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master_name x y pins
    foreach {pin net_name} $pins {
        if {[$block findNet $net_name] eq "NULL"} {
            odb::dbNet_create $block $net_name
        }
    }
}
foreach cell $eco_cells {
    lassign $cell name master_name x y pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
        set net [find_net $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
}

# CHANGED REGISTERS
set old_nets {}
foreach connect $eco_connects {
    lassign $connect register pin root old
    set iterm [[find_inst $register] findITerm $pin]
    set old_net [$iterm getNet]
    if {[$old_net getName] ne $old} {
        error "ECO: $register/$pin is on [$old_net getName], the patch expects $old"
    }
    $iterm disconnect
    $iterm connect [find_net $root]
    touch $old_net
    touch [find_net $root]
    lappend old_nets $old_net
}

# SWEEP
# A cell is dead once none of its outputs has a load or a port. The sweep
# starts at the registers' old data nets and follows dead cells' inputs back.
proc net_has_sinks {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set swept {}
set work [lmap net $old_nets {$net getName}]
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL" || [net_has_sinks $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [net_has_sinks [$iterm getNet]]} {
            set live 1
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    if {$live} continue
    if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        error "ECO: the sweep reached [$driver getName], which is not a gate"
    }
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
    foreach input $inputs {
        touch [find_net $input]
        lappend work $input
    }
}
set swept_names [lsort [lmap entry $swept {lindex $entry 0}]]
if {$swept_names ne [lsort $eco_expected_dead]} {
    error "ECO: the sweep removed [llength $swept_names] cells, the patch expected [llength $eco_expected_dead]"
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
global_connect

# PLACEMENT
# Start cells keep their places: they are locked while the new cells are
# legalized next to their loads, and join the region they land in.
set new_names [dict create]
foreach cell $eco_cells {
    dict set new_names [lindex $cell 0] 1
}
settle_regions
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
settle_regions
check_placement

set moves [open $reports/eco1_cells.txt w]
puts $moves [format "%-40s %-24s %9s %9s %7s" cell master x y moved]
foreach cell $eco_cells {
    lassign $cell name master_name x y pins
    set inst [find_inst $name]
    lassign [$inst getLocation] placed_x placed_y
    set placed_x [expr {double($placed_x) / $units}]
    set placed_y [expr {double($placed_y) / $units}]
    puts $moves [format "%-40s %-24s %9.3f %9.3f %7.3f" $name $master_name $placed_x $placed_y \
        [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
}
foreach entry $swept {
    puts $moves "removed [lindex $entry 0] [lindex $entry 1]"
}
close $moves

# ROUTING
# Touched nets lose their wires, and only they are routed again.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set overflow [global_route_overflow -end_incremental]
if {$overflow > 0} {
    error "the ECO's global route ends with overflow $overflow"
}
detailed_route -output_drc $reports/eco1_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# CLEAN-UP
# A rule violation that the routed layout shows takes its nets' wires, and they
# are routed again, up to three rounds.
proc clean_up_routes {label} {
    global block reports bottom_layer top_layer
    set rounds 3
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [check_routed_rules $reports/eco1_${label}_rules_$round.rpt] count names
        puts "ECO clean-up ($label) round $round: $count violations on [llength $names] nets"
        if {$count == 0} return
        if {$round == $rounds} {
            error "$count rule violations are left after the ECO, see $reports/eco1_${label}_rules_$round.rpt"
        }
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            touch $net
        }
        set overflow [global_route_overflow -end_incremental]
        if {$overflow > 0} {
            error "the clean-up's global route ends with overflow $overflow"
        }
        detailed_route -output_drc $reports/eco1_${label}_drc_$round.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    }
}
clean_up_routes route

# TIMING
# The copied gates come at the sizes of synthesis, where the layout had sized
# the cones that they replace. A miss on the routed ECO is repaired on the new
# cells and the touched nets alone, with every other cell and net held, and
# with the stages' setup margin.
extract_for_timing
report_scenes $reports/eco1_routed.txt
report_checks -scenes func_slow -path_delay max -group_path_count 10 -format end > $reports/eco1_routed_setup.txt
report_checks -scenes func_slow -path_delay max -fields {slew cap fanout} >> $reports/eco1_routed_setup.txt

proc eco_misses {} {
    set misses {}
    foreach scene [dict keys $::scenes] {
        if {[scene_slack $scene max] < 0} {
            lappend misses "$scene setup"
        }
        if {[with_crossing_hold_margin {scene_slack $scene min}] < $::hold_margin} {
            lappend misses "$scene hold"
        }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    if {[string trim $limits] ne ""} {
        lappend misses limits
    }
    return $misses
}

set misses [eco_misses]
set notes [open $reports/eco1_repair.txt w]
if {[llength $misses]} {
    puts $notes "misses on the routed ECO: [join $misses {, }]"
    set held_cells {}
    set relocked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held_cells $inst
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    # Held cells are also locked, so that the repair's legalization moves no
    # start cell to make room for a resized one.
    foreach inst $held_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend relocked $inst
        }
    }
    set ::routed_repair_setup_margin $setup_margin
    with_crossing_hold_margin {
        repair_routed_design $hold_margin $::env(RC_RULES) $bottom_layer $top_layer [expr {"limits" in $misses}]
    }
    foreach inst $relocked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    extract_for_timing
    puts $notes "misses after the repair: [join [eco_misses] {, }]"
} else {
    puts $notes "no misses on the routed ECO"
}
close $notes
clean_up_routes repair

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_supplies

extract_for_timing
report_scenes $reports/eco1_after.txt
set nets [open $reports/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $nets $name
}
close $nets
check_constraints $reports/eco1_constraints.txt
check_clock_slew $reports/eco1_clock_slew.txt $clock_pin_slew_limit

# SAVE
write_db $results/fill.odb
write_def $results/fill.def
