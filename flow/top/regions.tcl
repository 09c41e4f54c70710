# REGIONS
# Repair gives a new buffer the group of the cell it drives, wherever it puts
# it, and puts cells into a region without adding them to its group, so that
# legalization would carry both kinds far from their wires. Before each
# legalization, a cell without a clock pin belongs to the region it was placed
# in, or to none. Registers keep the region they were given by name.
proc settle_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set left 0
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        if {"CLOCK" in [lmap mterm [$master getMTerms] { $mterm getSigType }]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set here NULL
        foreach region_box $boxes {
            lassign $region_box x_min y_min x_max y_max group
            if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
                set here $group
                break
            }
        }
        set group [$inst getGroup]
        if {$group eq $here} continue
        if {$group ne "NULL"} {
            $group removeInst $inst
            incr left
        }
        if {$here ne "NULL"} {
            $here addInst $inst
            incr joined
        }
    }
    puts "regions: $left cells left a region they were not placed in, $joined joined the one they were"
}

# The tree builder legalizes its buffers outside every region, since they
# belong to no group. All 663 buffers of region S's tree stood in the two
# channels just outside its fence, 307 of them in one column at its east
# edge, and their nets crossed the fence edge there: that column was the
# global route's overflow. Each tree buffer whose loads lie mostly in one
# region joins that region and moves to the centre of its loads, from the
# leaves up, so that legalization places it among its registers. The two
# levels next to the clock port keep their places: moved, the wire from the
# root to the next level broke the 60 ps clock-pin slew.
# How many tree buffers stand between a buffer and its clock port: 0 for the
# root, which the port drives.
proc tree_depth {inst} {
    set depth 0
    while {$depth < 3} {
        set input [lindex [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [$input getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return $depth
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return $depth
        }
        set inst $driver
        incr depth
    }
    return $depth
}

proc settle_clock_buffers {} {
    set block [ord::get_db_block]
    set pending {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} continue
        # The root buffer and the buffers that it drives stay where the tree
        # builder put them, between the clock port and the regions.
        if {[tree_depth $inst] < 2} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict set pending $inst [$iterm getNet]
            }
        }
    }
    set joined 0
    set tree_buffers [dict size $pending]
    set progress 1
    while {$progress && [dict size $pending]} {
        set progress 0
        dict for {inst net} $pending {
            set counts [dict create]
            set loads 0
            set x_sum 0.0
            set y_sum 0.0
            set ready 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $pending $load]} {
                    set ready 0
                    break
                }
                lassign [$iterm getAvgXY] found x y
                if {!$found} continue
                dict incr counts [$load getGroup]
                incr loads
                set x_sum [expr {$x_sum + $x}]
                set y_sum [expr {$y_sum + $y}]
            }
            if {!$ready} continue
            dict unset pending $inst
            set progress 1
            if {$loads == 0} continue
            set best NULL
            set best_count 0
            dict for {group count} $counts {
                if {$count > $best_count} {
                    set best $group
                    set best_count $count
                }
            }
            if {$best eq "NULL" || 2 * $best_count <= $loads} continue
            set master [$inst getMaster]
            $inst setLocation [expr {round($x_sum / $loads - [$master getWidth] / 2.0)}] \
                [expr {round($y_sum / $loads - [$master getHeight] / 2.0)}]
            $inst setPlacementStatus PLACED
            if {[$inst getGroup] ne $best} {
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] removeInst $inst
                }
                $best addInst $inst
                incr joined
            }
        }
    }
    if {[dict size $pending]} {
        error "clock buffers left unsettled in a loop: [lmap inst [dict keys $pending] { $inst getName }]"
    }
    puts "clock buffers: $joined of $tree_buffers tree buffers joined the region of their loads"
}
