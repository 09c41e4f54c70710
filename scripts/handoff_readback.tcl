set views $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)
set tile $::env(TILE_TOP)
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "readback: $text"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Ports that a model's constraints hold by case analysis, which no arc can
# start or end at.
proc held_ports {sdc} {
    set held {}
    foreach {- names} [regexp -all -inline {set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [read_text $sdc]] {
        lappend held {*}$names
    }
    return $held
}

# Compares two dicts of name and direction.
proc compare_ports {what expected found} {
    foreach name [dict keys $expected] {
        if {![dict exists $found $name]} {
            fault "$what lacks port $name"
        } elseif {[dict get $found $name] ne [dict get $expected $name]} {
            fault "$what has $name as [dict get $found $name], the netlist as [dict get $expected $name]"
        }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} {
            fault "$what has port $name, which the netlist lacks"
        }
    }
}

switch -- $::env(CHECK) {
    timing {
        # NETLIST
        # The netlist with both levels links on the kit's and the SRAMs'
        # libraries, and every copy of the tile is the tile's own netlist.
        foreach lib $::env(LIBS) {
            read_liberty $lib
        }
        read_verilog $views/$top/$top.v
        link_design $top
        set tiles [get_cells -filter "ref_name == $tile" *]
        if {[llength $tiles] == 0} {
            fault "$top.v holds no $tile"
        }
        foreach instance $tiles {
            if {[llength [get_cells -quiet [get_full_name $instance]/*]] == 0} {
                fault "[get_full_name $instance] is a black box"
            }
        }
        set ports(top) {}
        foreach port [get_ports *] {
            dict set ports(top) [get_full_name $port] [get_property $port direction]
        }
        set ports(tile) {}
        foreach pin [get_pins [get_full_name [lindex $tiles 0]]/*] {
            dict set ports(tile) [get_name $pin] [get_property $pin direction]
        }
        set file [open $::env(PORTS) w]
        foreach level {top tile} {
            dict for {name direction} $ports($level) {
                puts $file [list port [set $level] $name $direction]
            }
        }
        set cells {}
        foreach cell [get_cells -hierarchical *] {
            if {![get_property $cell is_hierarchical]} {
                dict set cells [get_property $cell ref_name] 1
            }
        }
        foreach name [dict keys $cells] {
            puts $file [list cell $name]
        }
        close $file

        # PARASITICS
        # Each corner's parasitics of the top, with the tile's under every
        # copy, leave no driver of a loaded net without parasitics.
        foreach corner $::env(SPEF_CORNERS) {
            read_spef $views/$top/${top}_$corner.spef
            foreach instance $tiles {
                read_spef -path [get_full_name $instance] $views/$tile/${tile}_$corner.spef
            }
            set report $::env(WORK_DIR)/readback_$corner.annotation.txt
            report_parasitic_annotation -report_unannotated > $report
            set open {}
            foreach line [split [read_text $report] "\n"] {
                if {[llength $line] != 1 || [catch {get_pins $line} pin] || [llength $pin] != 1} {
                    continue
                }
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                    lappend open $line
                }
            }
            if {[llength $open]} {
                fault "$corner: [llength $open] loaded drivers have no parasitics, the first [lindex $open 0]"
            }
            puts "readback: parasitics at $corner, [llength $open] loaded drivers without them"
        }

        # CONSTRAINTS
        # Once read, every object that the constraints name exists.
        set sdc $::env(SDC_FILE)
        set text [read_text $sdc]
        if {[regexp {(^|[\n;\[])\s*source\M} $text]} {
            fault "[file tail $sdc] sources a file"
        }
        read_sdc $sdc
        set unmatched {}
        set names 0
        foreach {- kind body} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells)\s+\{([^\}]*)\}\]} $text] {
            foreach name $body {
                incr names
                if {[llength [get_$kind -quiet $name]] == 0} {
                    lappend unmatched "$kind $name"
                }
            }
        }
        if {[llength $unmatched]} {
            fault "[file tail $sdc]: [llength $unmatched] names match nothing, the first [lindex $unmatched 0]"
        }
        puts "readback: [file tail $sdc], $names names, [llength $unmatched] unmatched"
        foreach side {max min} {
            puts [format "readback: worst %s slack with both levels' netlists %.1f ps" $side [expr {[sta::worst_slack_cmd $side] * 1e12}]]
        }

        # LIBERTY VIEWS
        # Each corner's model is one cell with the ports of its level, and an
        # arc at every port that its constraints do not hold.
        foreach level {top tile} {
            set name [set $level]
            set held [held_ports $::env(MODEL_SDC_[string toupper $level])]
            foreach corner $::env(LIB_CORNERS) {
                set lib $views/$name/${name}_$corner.lib
                read_liberty $lib
                set cell [get_lib_cells -quiet ${name}_$corner/$name]
                if {[llength $cell] != 1} {
                    fault "[file tail $lib] has no cell $name in library ${name}_$corner"
                    continue
                }
                set found {}
                foreach pin [get_lib_pins ${name}_$corner/$name/*] {
                    dict set found [get_name $pin] [get_property $pin direction]
                }
                compare_ports [file tail $lib] $ports($level) $found
                set timed {}
                foreach arc [get_timing_edges -of_objects $cell] {
                    if {[regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $arc] -> from to]} {
                        dict set timed $from 1
                        dict set timed $to 1
                    }
                }
                set untimed [lmap port [dict keys $found] {
                    if {[dict exists $timed $port] || $port in $held} continue
                    set port
                }]
                if {[llength $untimed]} {
                    fault "[file tail $lib]: [llength $untimed] ports without an arc, the first [lindex $untimed 0]"
                }
                puts "readback: [file tail $lib], [dict size $found] ports, [dict size $timed] with arcs, held [join $held]"
            }
        }
    }
    lef {
        # LEF VIEWS
        # Every cell of the netlist has a LEF view, and each level's view has
        # the level's ports, its supply pins on the supply layers and its
        # obstructions below them.
        read_lef $::env(TECH_LEF)
        foreach lef $::env(LEFS) {
            read_lef $lef
        }
        read_lef $views/$top/$top.lef
        set db [ord::get_db]
        foreach level {top tile} {
            set ports($level) {}
        }
        foreach line [split [string trim [read_text $::env(PORTS)]] "\n"] {
            switch -- [lindex $line 0] {
                port {
                    lassign $line - name port direction
                    set level [expr {$name eq $top ? "top" : "tile"}]
                    dict set ports($level) $port $direction
                }
                cell {
                    if {[lindex $line 1] ne $tile && [$db findMaster [lindex $line 1]] eq "NULL"} {
                        fault "no LEF view of [lindex $line 1], a cell of $top.v"
                    }
                }
            }
        }
        set supply_layers $::env(SUPPLY_LAYERS)
        set obstruction_layers $::env(OBSTRUCTION_LAYERS)
        foreach {level lef} [list top $views/$top/$top.lef tile $views/$tile/$tile.lef] {
            set name [set $level]
            if {$level eq "tile"} {
                read_lef $lef
            }
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                fault "[file tail $lef] has no macro $name"
                continue
            }
            set found {}
            set supplies {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend supplies [$mterm getName]
                    if {$level eq "top"} {
                        foreach mpin [$mterm getMPins] {
                            foreach box [$mpin getGeometry] {
                                if {[[$box getTechLayer] getName] ni $supply_layers} {
                                    fault "[file tail $lef]: [$mterm getName] has a shape on [[$box getTechLayer] getName]"
                                }
                            }
                        }
                    }
                    continue
                }
                dict set found [$mterm getName] [string tolower [$mterm getIoType]]
            }
            compare_ports [file tail $lef] $ports($level) $found
            if {[llength $supplies] != 2} {
                fault "[file tail $lef] has the supply pins [join $supplies], not two"
            }
            set layers {}
            foreach box [$master getObstructions] {
                dict set layers [[$box getTechLayer] getName] 1
            }
            if {$level eq "top"} {
                foreach layer [dict keys $layers] {
                    if {$layer ni $obstruction_layers} {
                        fault "[file tail $lef] has obstructions on $layer"
                    }
                }
                foreach layer $obstruction_layers {
                    if {[string match M* $layer] && ![dict exists $layers $layer]} {
                        fault "[file tail $lef] has no obstruction on $layer"
                    }
                }
            }
            set units [$db getDbuPerMicron]
            puts [format "readback: %s, %.3f x %.3f um, %d signal pins, supply pins %s, obstructions on %s" [file tail $lef] \
                [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
                [dict size $found] [join $supplies] [join [lsort [dict keys $layers]]]]
        }
    }
    default {
        error "no readback check $::env(CHECK)"
    }
}

if {[llength $faults]} {
    puts "READBACK FAIL $::env(CHECK): [llength $faults] faults"
    exit 1
}
puts "READBACK PASS $::env(CHECK)"
