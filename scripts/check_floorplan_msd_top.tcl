source $::env(FLOW_DIR)/settings.tcl
set stage $::env(STAGE)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [$block getTech]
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

proc box_of {object} {
    set box [expr {[string match *dbBox* $object] ? $object : [$object getBBox]}]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

proc inside {box outer} {
    expr {[lindex $box 0] >= [lindex $outer 0] - 1e-3 && [lindex $box 1] >= [lindex $outer 1] - 1e-3 &&
          [lindex $box 2] <= [lindex $outer 2] + 1e-3 && [lindex $box 3] <= [lindex $outer 3] + 1e-3}
}

proc overlaps {box other} {
    expr {min([lindex $box 2], [lindex $other 2]) > max([lindex $box 0], [lindex $other 0]) + 1e-3 &&
          min([lindex $box 3], [lindex $other 3]) > max([lindex $box 1], [lindex $other 1]) + 1e-3}
}

# OUTLINE
# The die is the bounding box less its northeast quarter.
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    lappend corners [list [microns [$point x]] [microns [$point y]]]
}
set corners [lsort -unique $corners]
set die_rect [$block getDieArea]
set die [lmap value [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]] { microns $value }]
lassign $die - - die_width die_height
set notch [list [expr {$die_width / 2}] [expr {$die_height / 2}] $die_width $die_height]
set expected [lsort -unique [list {0.0 0.0} [list $die_width 0.0] [list $die_width [expr {$die_height / 2}]] \
    [list [expr {$die_width / 2}] [expr {$die_height / 2}]] [list [expr {$die_width / 2}] $die_height] [list 0.0 $die_height]]]
set shape_ok [expr {[llength $corners] == 6}]
foreach corner $corners reference $expected {
    if {abs([lindex $corner 0] - [lindex $reference 0]) > 1e-3 || abs([lindex $corner 1] - [lindex $reference 1]) > 1e-3} {
        set shape_ok 0
    }
}
set area [expr {0.75 * $die_width * $die_height}]
judge outline $shape_ok [format "L of %.3f x %.3f um less a notch of %.3f x %.3f um, %.0f um2" \
    $die_width $die_height [lindex $notch 0] [lindex $notch 1] $area]

# MACROS
# Tiles stand in one orientation, each overlap SRAM is mirrored west of its
# tile across the feeder channel, and the reorder SRAMs stand back to back in
# the middle of region S, with their pins facing the logic on either side.
# Every macro is fixed and clear of the notch.
set pitch_x [expr {$die_width / 6}]
set pitch_y [expr {$die_height / 4}]
proc place_box {place} {
    global pitch_x pitch_y
    lassign $place row column
    list [expr {$column * $pitch_x}] [expr {$row * $pitch_y}] [expr {($column + 1) * $pitch_x}] [expr {($row + 1) * $pitch_y}]
}

set tiles {}
set rams {}
set banks {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {![regexp {(\d+)} [$inst getName] -> index]} continue
    set index [scan $index %d]
    if {$master eq $tile_master} {
        dict set tiles $index $inst
    } elseif {$master eq $overlap_master} {
        dict set rams $index $inst
    } elseif {$master eq $reorder_master} {
        dict set banks $index $inst
    }
}
set faults {}
foreach inst $macros {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "[$inst getName] not fixed"
    }
    if {[overlaps [box_of $inst] $notch] || ![inside [box_of $inst] $die]} {
        lappend faults "[$inst getName] outside the outline"
    }
}
dict for {index tile} $tiles {
    set ram [expr {[dict exists $rams $index] ? [dict get $rams $index] : ""}]
    set place_box [place_box [lindex $tile_places $index]]
    if {[$tile getOrient] ne "R0" || ![inside [box_of $tile] $place_box]} {
        lappend faults "[$tile getName] not R0 in unit place $index"
    }
    if {$ram eq "" || [$ram getOrient] ne "MY" || ![inside [box_of $ram] $place_box]} {
        lappend faults "no mirrored overlap SRAM beside [$tile getName]"
        continue
    }
    set feeder [expr {[lindex [box_of $tile] 0] - [lindex [box_of $ram] 2]}]
    if {[lindex [box_of $tile] 1] != [lindex [box_of $ram] 1] || $feeder <= 0 || $feeder > $channel_limit} {
        lappend faults "feeder channel of [$tile getName] is [format %.3f $feeder] um"
    }
}
dict for {bank inst} $banks {
    set orientation [expr {$bank < 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $orientation || ![inside [box_of $inst] [place_box $region_s_place]]} {
        lappend faults "reorder bank $bank not $orientation in region S"
    }
}
if {[dict size $tiles] < 12 || [dict size $rams] != [dict size $tiles] || [dict size $banks] != 4} {
    lappend faults "[dict size $tiles] tiles, [dict size $rams] overlap SRAMs, [dict size $banks] reorder SRAMs"
}
judge macros [expr {[llength $faults] == 0}] "[llength $macros] macros [join [lrange $faults 0 3] {; }]"

# CHANNELS
# Between macros of neighbouring units, across and up, every plain channel is
# at most the specification's width. Gaps as wide as a unit are empty places.
set unit_height [expr {[microns [[[dict get $tiles 0] getMaster] getHeight]]}]
set widest 0.0
set wide {}
foreach axis {0 1} {
    foreach inst $macros {
        set box [box_of $inst]
        set nearest ""
        foreach other $macros {
            set other_box [box_of $other]
            set low [lindex $other_box $axis]
            set high [lindex $box [expr {$axis + 2}]]
            set across [expr {1 - $axis}]
            set shared [expr {min([lindex $box [expr {$across + 2}]], [lindex $other_box [expr {$across + 2}]]) -
                max([lindex $box $across], [lindex $other_box $across])}]
            if {$low < $high - 1e-3 || $shared <= 0} continue
            if {$nearest eq "" || $low - $high < $nearest} {
                set nearest [expr {$low - $high}]
                set neighbour $other
            }
        }
        if {$nearest eq "" || $nearest >= $unit_height} continue

        # Across region S the gaps beside the reorder stacks hold the region's
        # logic and are no plain channels.
        set reorder_side [expr {$reorder_master in [list [[$inst getMaster] getName] [[$neighbour getMaster] getName]]}]
        if {$reorder_side && $axis == 0} continue
        set widest [expr {max($widest, $nearest)}]
        if {$nearest > $channel_limit + 1e-3} {
            lappend wide [$inst getName]
        }
    }
}
judge channels [expr {[llength $wide] == 0}] \
    "widest channel [format %.3f $widest] um, at most $channel_limit um [lindex $wide 0]"

# KEEP-OUTS
# Every cell lies in the die and clear of the notch. After placement every
# member of a region lies in it, and no region is fuller than the limit.
set outside {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [box_of $inst]
    if {![inside $box $die] || [overlaps $box $notch]} {
        lappend outside [$inst getName]
    }
}
judge keep-outs [expr {[llength $outside] == 0}] "[llength $outside] cells outside the outline [lindex $outside 0]"

set names [lsort [lmap region [$block getRegions] { $region getName }]]
set expected_regions [lsort [concat region_s region_w [lmap index [dict keys $tiles] { string cat feeder_ $index }]]]
set strays {}
set fullest 0.0
foreach region [$block getRegions] {
    set boundary [box_of [lindex [$region getBoundaries] 0]]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set box [box_of $inst]
        if {![overlaps $box $boundary]} continue
        set shared [expr {(min([lindex $box 2], [lindex $boundary 2]) - max([lindex $box 0], [lindex $boundary 0])) *
            (min([lindex $box 3], [lindex $boundary 3]) - max([lindex $box 1], [lindex $boundary 1]))}]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $shared}]
        } else {
            set cell_area [expr {$cell_area + $shared}]
        }
    }
    set free [expr {([lindex $boundary 2] - [lindex $boundary 0]) * ([lindex $boundary 3] - [lindex $boundary 1]) - $macro_area}]
    if {$stage ne "floorplan"} {
        set fullest [expr {max($fullest, $cell_area / $free)}]
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {![inside [box_of $inst] $boundary]} {
                    lappend strays [$inst getName]
                }
            }
        }
    }
}
judge regions [expr {$names eq $expected_regions && [llength $strays] == 0 && $fullest <= $region_density_limit}] \
    "[llength $names] regions, [llength $strays] members outside their region [lindex $strays 0],\
    fullest [format %.0f [expr {100 * $fullest}]]% (at most [format %.0f [expr {100 * $region_density_limit}]]%)"

# PINS
# Samples, core clock and core reset on the west edge beside region W, the
# decisions on the south edge under region S, and the ring and scan pins on
# the south edge of the first column.
proc pin_faults {patterns edge low high layer} {
    global die
    set faults {}
    set count 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        incr count
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
                set along [expr {$edge eq "west" ? [lindex $shape 1] : [lindex $shape 0]}]
                set at_edge [expr {$edge eq "west" ? [lindex $shape 0] == 0 : [lindex $shape 1] == 0}]
                if {[[$box getTechLayer] getName] ne $layer || !$at_edge || $along < $low || $along > $high} {
                    lappend faults $name
                }
            }
        }
    }
    list $count $faults
}

lassign [place_box $region_w_place] - w_low - w_high
lassign [place_box $region_s_place] s_low - s_high
lassign [pin_faults $west_pins west $w_low $w_high $horizontal_pin_layer] west_count west_faults
lassign [pin_faults $south_pins_s south $s_low $s_high $vertical_pin_layer] south_count south_faults
lassign [pin_faults $south_pins_corner south 0 $pitch_x $vertical_pin_layer] corner_count corner_faults
set pin_faults [concat $west_faults $south_faults $corner_faults]
judge pins [expr {[llength $pin_faults] == 0 && $west_count > 0 && $south_count > 0 && $corner_count > 0}] \
    "$west_count west beside region W, $south_count south under region S, $corner_count south at the west corner,\
    [llength $pin_faults] misplaced [lindex $pin_faults 0]"

# ROUTING LAYERS
# Signal pins and wires stay at or below the top signal layer, and the supply
# mesh reaches the top supply layer.
set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer_level [lsort -unique [lmap shape [$wire getShapes] { expr {[$shape isVia] ? [continue] : [[$shape getTechLayer] getRoutingLevel]} }]] {
            if {$layer_level > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
set mesh {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend mesh [[$shape getTechLayer] getName]
            }
        }
    }
}
set missing [lmap layer $supply_layers { expr {$layer in $mesh ? [continue] : $layer} }]
judge layers [expr {[llength $high] == 0 && [llength $missing] == 0}] \
    "[llength $high] signal pins or wires above $signal_layers [lindex $high 0], supply mesh on [lsort -unique $mesh]"

# SCAN
# Chain k runs from scan_in[k] through core flops into tile k, and tile k's
# scan output drives scan_out[k]. Chain 16 runs from scan_in[16] through the
# ring flops to scan_out[16] and does not end on a synchronizer's first stage.
# Every chain holds one clock, and every scan flop takes the scan enable.
proc source_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The pins that a net reaches, directly or through buffers and inverters.
proc loads_of {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set net [source_net $net]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
        }
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return ""
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}

# Follows a chain from a net and returns its flops and the pin it ends on.
proc follow_chain {net} {
    set flops {}
    while {1} {
        set inputs [lmap iterm [loads_of $net] {
            expr {[[$iterm getMTerm] getName] in {SI scan_in} ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return [list $flops "" [llength $inputs]]
        }
        set inst [[lindex $inputs 0] getInst]
        if {[[$inst getMaster] isBlock] || [lsearch -exact $flops $inst] >= 0} {
            return [list $flops [lindex $inputs 0] 1]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list $flops "" 0]
        }
    }
}

# A base's unused spare flops stay off the chains, with data, scan data and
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

set scan_flops {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [unused_spare_flop $inst]} {
        incr spare_flops
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    }
}
set plain_pattern "^([join $plain_flop_modules |])\\."
set stray_plain [lmap name $plain { expr {[regexp $plain_pattern $name] ? [continue] : $name} }]
judge flops [expr {[llength $stray_plain] == 0 && [llength $plain] == 2 * [llength $plain_flop_modules]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops in the reset synchronizers, [llength $stray_plain] elsewhere"

if {$stage ne "floorplan"} {
    set chain_faults {}
    set chained 0
    dict for {index tile} $tiles {
        set start [source_net [[$block findBTerm "scan_in\[$index\]"] getNet]]
        lassign [follow_chain $start] flops end branches
        set clocks [lsort -unique [lmap flop $flops { clock_of [$flop findITerm CLK] }]]
        if {$end eq "" || [$end getInst] ne $tile || ($clocks ne "core_clk" && [llength $flops])} {
            lappend chain_faults "chain $index ends at [expr {$end eq "" ? "nothing" : [[$end getInst] getName]}] with clocks $clocks"
        }
        set output [[$block findBTerm "scan_out\[$index\]"] getNet]
        if {[source_net $output] ne [[$tile findITerm scan_out] getNet]} {
            lappend chain_faults "scan_out\[$index\] is not tile $index's scan output"
        }
        incr chained [llength $flops]
    }
    lassign [follow_chain [source_net [[$block findBTerm "scan_in\[$ring_chain\]"] getNet]]] flops end branches
    set clocks [lsort -unique [lmap flop $flops { clock_of [$flop findITerm CLK] }]]
    set last [lindex $flops end]
    set ends_at_port [expr {$last ne "" && [source_net [[$block findBTerm "scan_out\[$ring_chain\]"] getNet]] eq [[$last findITerm QN] getNet]}]
    if {!$ends_at_port || $clocks ne "ring_clk" || [string match *_sync.stage* [$last getName]]} {
        lappend chain_faults "chain $ring_chain: clocks $clocks, ends at [expr {$last eq "" ? "nothing" : [$last getName]}]"
    }
    incr chained [llength $flops]

    set enable [[$block findBTerm $scan_enable_port] getNet]
    set off_enable [llength [lmap inst $scan_flops {
        expr {[source_net [[$inst findITerm SE] getNet]] eq $enable ? [continue] : 1}
    }]]
    judge chains [expr {[llength $chain_faults] == 0 && $chained == [llength $scan_flops] && $off_enable == 0}] \
        "[expr {[dict size $tiles] + 1}] chains hold $chained of [llength $scan_flops] scan flops, $off_enable off\
        $scan_enable_port, $spare_flops unused spare flops apart [lindex $chain_faults 0]"
}

# THRESHOLD FLAVORS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    incr slvt [string match *_SL [$master getName]]
}
set share [expr {double($slvt) / $cells}]
judge flavors [expr {$share <= $slvt_share_limit}] \
    "[format %.1f [expr {100 * $share}]]% of $cells cells SLVT (at most [format %.0f [expr {100 * $slvt_share_limit}]]%)"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
