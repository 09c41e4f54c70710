# SPARE CELLS
# Clusters of spare gates and one spare flop, for fixes that change metal and
# vias alone. A base's settings give the plan:
#   spare_mix    pairs of cell and count, one cluster's cells
#   spare_pitch  the lattice pitch in um
#   spare_clock  the clock port whose net clocks the spare flops
#   spare_tie    the tie cell that holds a cluster's inputs low
# The rule is the same at every level: the core's bounding box is cut into the
# fewest columns and rows no wider than the pitch, and each cell of that
# lattice gets one cluster at its centre. A centre that falls on a macro or
# off the rows moves to the nearest free place within half a pitch, searched
# outward, and a cluster that would stand within half a pitch of an earlier
# one is left out. The rule knows nothing of any fix.
#
# Every input of a spare, the flop's data, scan data and scan enable too, is
# tied low by its cluster's tie cell, and every output is left open. The gates,
# the tie cells and the tie nets are kept out of optimization (dont_touch).
# The flops are left free, since the tree builder stops at a dont_touch sink;
# they are clocked from the core clock's port net, so that the tree reaches
# them, and they join no scan chain.

proc spare_free {x y} {
    global spare_rows spare_row_y0 spare_row_h spare_blocks
    set row [expr {int(floor(($y - $spare_row_y0) / $spare_row_h))}]
    if {![dict exists $spare_rows $row]} {
        return 0
    }
    set in_row 0
    foreach span [dict get $spare_rows $row] {
        lassign $span x_min x_max
        if {$x >= $x_min && $x <= $x_max} {
            set in_row 1
            break
        }
    }
    if {!$in_row} {
        return 0
    }
    foreach box $spare_blocks {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 0
        }
    }
    return 1
}

# The cluster centres, in um.
proc spare_sites {} {
    global spare_pitch spare_rows spare_row_y0 spare_row_h spare_blocks
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # Rows by index, with their spans, and the macros with a halo of 2 um, so
    # that no cluster starts against a macro's pins.
    set spare_rows [dict create]
    set spare_row_y0 {}
    set spare_row_h {}
    set x_low {}
    set x_high {}
    set y_high {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {double([$box yMin]) / $units}]
        if {$spare_row_y0 eq {} || $y < $spare_row_y0} {
            set spare_row_y0 $y
        }
        set spare_row_h [expr {double([$box yMax] - [$box yMin]) / $units}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x_min [expr {double([$box xMin]) / $units}]
        set x_max [expr {double([$box xMax]) / $units}]
        set y_min [expr {double([$box yMin]) / $units}]
        set y_max [expr {double([$box yMax]) / $units}]
        set index [expr {int(round(($y_min - $spare_row_y0) / $spare_row_h))}]
        dict lappend spare_rows $index [list $x_min $x_max]
        if {$x_low eq {} || $x_min < $x_low} { set x_low $x_min }
        if {$x_high eq {} || $x_max > $x_high} { set x_high $x_max }
        if {$y_high eq {} || $y_max > $y_high} { set y_high $y_max }
    }
    set spare_blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spare_blocks [list [expr {double([$box xMin]) / $units - 2.0}] [expr {double([$box yMin]) / $units - 2.0}] \
                [expr {double([$box xMax]) / $units + 2.0}] [expr {double([$box yMax]) / $units + 2.0}]]
        }
    }

    set width [expr {$x_high - $x_low}]
    set height [expr {$y_high - $spare_row_y0}]
    set columns [expr {max(1, int(ceil($width / $spare_pitch - 1e-9)))}]
    set rows [expr {max(1, int(ceil($height / $spare_pitch - 1e-9)))}]
    set pitch_x [expr {$width / $columns}]
    set pitch_y [expr {$height / $rows}]
    set half [expr {$spare_pitch / 2.0}]
    set step 0.5
    set sites {}
    set moved 0
    set left_out 0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set x [expr {$x_low + ($i + 0.5) * $pitch_x}]
            set y [expr {$spare_row_y0 + ($j + 0.5) * $pitch_y}]
            if {![spare_free $x $y]} {
                set found 0
                for {set r $step} {$r <= $half && !$found} {set r [expr {$r + $step}]} {
                    foreach {dx dy} [list $r 0 -$r 0 0 $r 0 -$r $r $r -$r $r $r -$r -$r -$r] {
                        if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                            set x [expr {$x + $dx}]
                            set y [expr {$y + $dy}]
                            set found 1
                            break
                        }
                    }
                }
                if {!$found} {
                    incr left_out
                    continue
                }
                incr moved
            }
            set near 0
            foreach site $sites {
                lassign $site sx sy
                if {abs($sx - $x) + abs($sy - $y) < $half} {
                    set near 1
                    break
                }
            }
            if {$near} {
                incr left_out
                continue
            }
            lappend sites [list $x $y]
        }
    }
    return [list $columns $rows $pitch_x $pitch_y $sites $moved $left_out]
}

proc insert_spares {report_file} {
    global spare_mix spare_pitch spare_clock spare_tie
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]

    set clock_term [$block findBTerm $spare_clock]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
        error "spares: no net on clock port $spare_clock"
    }
    set clock_net [$clock_term getNet]
    set tie_master [$db findMaster $spare_tie]
    if {$tie_master eq "NULL"} {
        error "spares: no tie cell $spare_tie"
    }
    set tie_output {}
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set tie_output [$mterm getName]
        }
    }

    lassign [spare_sites] columns rows pitch_x pitch_y sites moved left_out

    # Legalization keeps a region's cells inside it and other cells out, so a
    # cluster joins the group of the region that its site lies in.
    set region_boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
        }
    }
    set counts [dict create]
    set index 0
    set in_regions 0
    foreach site $sites {
        lassign $site x y
        set cluster [format "spare_%03d" $index]
        set x_dbu [expr {round($x * $units)}]
        set y_dbu [expr {round($y * $units)}]
        set group NULL
        foreach region_box $region_boxes {
            lassign $region_box x_min y_min x_max y_max region_group
            if {$x_dbu >= $x_min && $x_dbu < $x_max && $y_dbu >= $y_min && $y_dbu < $y_max} {
                set group $region_group
                break
            }
        }
        set cells {}

        set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
        $tie setLocation $x_dbu $y_dbu
        $tie setPlacementStatus PLACED
        lappend cells $tie
        set low [odb::dbNet_create $block ${cluster}_low]
        [$tie findITerm $tie_output] connect $low

        foreach {master_name count} $spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set kind [string tolower [lindex [split $master_name _] 0]]
            for {set n 0} {$n < $count} {incr n} {
                set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$n]
                $inst setLocation $x_dbu $y_dbu
                $inst setPlacementStatus PLACED
                lappend cells $inst
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    set iterm [$inst findITerm [$mterm getName]]
                    if {[$mterm getSigType] eq "CLOCK"} {
                        $iterm connect $clock_net
                    } elseif {[$mterm getIoType] eq "INPUT"} {
                        $iterm connect $low
                    }
                }
                if {![$master isSequential]} {
                    $inst setDoNotTouch 1
                }
                dict incr counts $master_name
            }
        }
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
        if {$group ne "NULL"} {
            foreach inst $cells {
                $group addInst $inst
            }
            incr in_regions
        }
        incr index
    }
    global_connect

    set report [open $report_file w]
    puts $report "spare lattice: $columns columns by $rows rows, [format %.2f $pitch_x] x [format %.2f $pitch_y] um (pitch $spare_pitch um)"
    puts $report "clusters: [llength $sites], of which $moved moved off a macro or off the rows; $left_out lattice cells left out; $in_regions in a region's group"
    set total 0
    foreach master_name [dict keys $counts] {
        puts $report [format "  %-24s %5d" $master_name [dict get $counts $master_name]]
        incr total [dict get $counts $master_name]
    }
    puts $report "spare cells: $total, tie cells: [llength $sites]"
    foreach site $sites {
        puts $report [format "  site %9.3f %9.3f" {*}$site]
    }
    close $report
    puts "spares: [llength $sites] clusters, $total spare cells"
}
