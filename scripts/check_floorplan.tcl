source $::env(FLOW_DIR)/settings.tcl
set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc judge {name passed text} {
    global failures
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr failures
    }
}

proc microns {value} {
    global units
    expr {double($value) / $units}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
judge outline [expr {abs([microns [$die dy]] - $die_height) < 0.001 && [$die xMin] == 0 && [$die yMin] == 0}] \
    "die [format %.3f $die_width] x [format %.3f [microns [$die dy]]] um, height $die_height um planned"

# UTILIZATION
# At the floorplan the logic's cells count against the planned start. After
# placement the taps, port buffers and repairs are in, and room must be left
# for the clock tree and the hold buffers.
set logic_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set logic_area [expr {$logic_area + $area}]
    }
}
if {$stage eq "floorplan"} {
    set utilization [expr {$logic_area / $core_area}]
    judge utilization [expr {abs($utilization - $core_utilization) <= 0.01}] \
        "start [format %.1f [expr {100 * $utilization}]]% of the core, [format %.0f [expr {100 * $core_utilization}]]% planned"
} else {
    set utilization [expr {$placed_area / $core_area}]
    judge utilization [expr {$utilization <= $place_utilization_limit}] \
        "placed [format %.1f [expr {100 * $utilization}]]% of the core with taps and buffers, at most [format %.0f [expr {100 * $place_utilization_limit}]]%"
}

# KEEP-OUTS
# Every cell lies in the core, and every cell of the loop lies in its band,
# which is centred in the core's height.
set outside {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
judge core [expr {[llength $outside] == 0}] "[llength $outside] cells outside the core [lindex $outside 0]"

set region [$block findRegion loop]
if {$region eq "NULL"} {
    judge loop 0 "no loop region"
} else {
    set band [lindex [$region getBoundaries] 0]
    set offset [expr {abs(([$band yMin] + [$band yMax]) - ([$core yMin] + [$core yMax])) / 2.0}]
    set strays {}
    set loop_cells 0
    foreach inst [$block getInsts] {
        if {![string match "$loop_prefix*" [$inst getName]]} {
            continue
        }
        incr loop_cells
        set box [$inst getBBox]
        if {$stage ne "floorplan" && ([$box yMin] < [$band yMin] || [$box yMax] > [$band yMax] || [$box xMin] < [$band xMin] || [$box xMax] > [$band xMax])} {
            lappend strays [$inst getName]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    judge loop [expr {$loop_cells > 0 && [llength $strays] == 0 && $offset <= $row_height}] \
        "$loop_cells loop cells, [llength $strays] outside the band y [format %.2f [microns [$band yMin]]] to [format %.2f [microns [$band yMax]]] um, centre [format %.2f [microns $offset]] um off the core's"
}

# PINS
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_layers $layer
            } elseif {$layer ne $pin_layer || [$box xMin] != [$die xMin]} {
                lappend misplaced $name
            }
        }
    }
}
judge pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] signal pins off the $pin_edge edge or off $pin_layer [lindex $misplaced 0]"
set supply_layers [lsort -unique $supply_layers]
judge supply [expr {$supply_layers eq [list $strap_layer]}] "supply pins on $supply_layers"

# MACROS
# The tile holds standard cells alone, so any block instance is a fault.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
judge macros [expr {[llength $macros] == 0}] "[llength $macros] macros [lindex $macros 0]"

# ROUTING LAYERS
# The placed tile has supply wires alone: they and all pins stay at or below
# the top signal layer.
set top_level [[[$block getTech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
set high [lsort -unique $high]
judge layers [expr {[llength $high] == 0}] "[llength $high] nets or pins above $signal_layers [lindex $high 0]"

# SCAN
# One chain runs from the scan input through every flop to the scan output,
# each flop's QN feeding the next SI, and every flop takes the scan enable,
# directly or through buffers.
proc source_net {net} {
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list $net $inverted]
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
        } elseif {[string match INV* $name]} {
            set inverted [expr {!$inverted}]
        } else {
            return [list $net $inverted]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The scan inputs that a net reaches, directly or through buffers.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* $name] || [string match INV* $name]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# A base's unused spare flops stay off the chain, with data, scan data and
# scan enable on their cluster's tie net.
proc unused_spare_flop {inst} {
    if {![regexp {^(spare_\d+)_sdfh\w*_\d+$} [$inst getName] -> cluster]} {
        return 0
    }
    foreach pin {D SI SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} {
            return 0
        }
    }
    return 1
}

set flops {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] && [unused_spare_flop $inst]} {
        incr spare_flops
    } elseif {[string match SDF* $name]} {
        lappend flops $inst
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        lappend plain [$inst getName]
    }
}
judge flops [expr {[llength $plain] == 0}] "[llength $flops] scan flops, [llength $plain] plain [lindex $plain 0]"

if {$stage ne "floorplan"} {
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set off_enable 0
    foreach inst $flops {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [source_net $net] ne [list $enable 0]} {
            incr off_enable
        }
    }

    set net [[$block findBTerm $scan_in_port] getNet]
    set seen [dict create]
    set broken ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] > 1} {
            set broken ", branches after [dict size $seen] flops"
            break
        }
        set next [lindex $loads 0]
        if {$next eq ""} {
            break
        }
        if {[dict exists $seen [$next getName]]} {
            set broken ", loops at [$next getName]"
            break
        }
        dict set seen [$next getName] 1
        set net [[$next findITerm QN] getNet]
    }
    set scan_out [[$block findBTerm $scan_out_port] getNet]
    set ends_at_port [expr {[lindex [source_net $scan_out] 0] eq $net}]
    judge chain [expr {[dict size $seen] == [llength $flops] && $ends_at_port && $broken eq "" && $off_enable == 0}] \
        "[dict size $seen] of [llength $flops] flops from $scan_in_port, [expr {$ends_at_port ? "ends" : "does not end"}] at $scan_out_port, $off_enable off $scan_enable_port$broken, $spare_flops unused spare flops apart"
}

# THRESHOLD FLAVORS
# Every loop register is SLVT, and SLVT cells stay within their share.
set cells 0
set slvt_cells 0
set slow_loop {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr cells
    set fast [string match *_$loop_cell_vt [$master getName]]
    incr slvt_cells $fast
    if {!$fast && [string match SDF* [$master getName]] && [string match "$loop_prefix*" [$inst getName]]} {
        lappend slow_loop [$inst getName]
    }
}
set share [expr {double($slvt_cells) / $cells}]
judge flavors [expr {$share <= $slvt_share_limit && [llength $slow_loop] == 0}] \
    "[format %.1f [expr {100 * $share}]]% of $cells cells $loop_cell_vt (at most [expr {round(100 * $slvt_share_limit)}]%), [llength $slow_loop] loop registers not $loop_cell_vt [lindex $slow_loop 0]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
