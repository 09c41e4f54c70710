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
