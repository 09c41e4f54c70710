# JSON
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_object {args} {
    set members [lmap {key value} $args { string cat [json_string $key] ": " $value }]
    return "{[join $members {, }]}"
}

proc json_array {args} {
    return "\[[join $args {, }]\]"
}

# CLOCK ARRIVALS
# The rising edge at a pin, midway between its early and late arrival, in
# picoseconds.
proc pin_arrival {pin clock_name} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} {
        error "port clocks: no rising $clock_name at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Each register's clock pin and arrival, keyed by the register's instance.
# Macros, memories and clock gates are left out, as the mean leaves them out.
proc register_arrivals {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        if {![catch {pin_arrival $pin [get_name $clock]} arrival]} {
            dict set found [get_full_name $cell] [list [get_full_name $pin] $arrival]
        }
    }
    if {[dict size $found] == 0} {
        error "port clocks: no register of [get_name $clock] has an arrival"
    }
    return $found
}

proc mean_of {values} {
    if {[llength $values] == 0} {
        error "port clocks: mean of no registers"
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrival_values {arrivals {prefix ""}} {
    set values {}
    dict for {cell entry} $arrivals {
        if {$prefix eq "" || [string match $prefix* $cell]} {
            lappend values [lindex $entry 1]
        }
    }
    return $values
}

# PORT BUDGETS
# The constraints as the session resolved them: for each port with a delay,
# its clocks, each marked 1 where the delay counts from a reference pin (the
# mean arrival) and 0 where it counts from the clock's source. The reference
# pins themselves are collected too.
proc port_budgets {sdc_file} {
    write_sdc $sdc_file
    set handle [open $sdc_file]
    set budgets {}
    set references {}
    while {[gets $handle line] >= 0} {
        if {![regexp {^set_(input|output)_delay } $line]} {
            continue
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
                || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
            close $handle
            error "port clocks: unread constraint in $sdc_file: $line"
        }
        set referenced [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]
        if {$referenced} {
            dict set references $clock $pin 1
        }
        foreach port $ports {
            if {![dict exists $budgets $port $clock] || !$referenced} {
                dict set budgets $port $clock $referenced
            }
        }
    }
    close $handle
    file delete $sdc_file
    return [list $budgets $references]
}

# PORT REGISTERS
# Registers whose data pin an input reaches, or whose output reaches an
# output, through combinational logic alone. Groups are keyed by interface
# prefix, direction and the register's clock. An object whose walk meets a
# register clock pin from the input side is a clock and is left out.
proc port_groups {objects arrivals {budgets {}} {within ""}} {
    set groups {}
    set skipped {}
    foreach object $objects {
        set name [get_property $object name]
        if {![regexp {^([A-Za-z0-9]+_)} $name -> prefix]} {
            set prefix $name
        }
        set direction [get_property $object direction]
        if {$direction eq "input"} {
            set found [get_fanout -from $object -endpoints_only -flat]
        } elseif {$direction eq "output"} {
            set found [get_fanin -to $object -startpoints_only -flat]
        } else {
            continue
        }
        set hits {}
        set macros 0
        set others 0
        set clock_pin 0
        foreach pin $found {
            if {[get_property $pin is_port] || [get_full_name $pin] eq [get_full_name $object]} {
                continue
            }
            if {$direction eq "input" && [get_property $pin is_register_clock]} {
                set clock_pin 1
                break
            }
            set cell [get_property $pin instance]
            set cell_name [get_full_name $cell]
            if {$within ne "" && ![string match $within/* $cell_name]} {
                incr others
                continue
            }
            set hit 0
            dict for {clock registers} $arrivals {
                if {[dict exists $registers $cell_name]} {
                    lappend hits $clock [dict get $registers $cell_name]
                    set hit 1
                }
            }
            if {$hit} {
                continue
            }
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                incr macros
            } else {
                incr others
            }
        }
        if {$clock_pin} {
            lappend skipped $name
            continue
        }
        if {[llength $hits] == 0} {
            set hits [list "" {}]
        }
        foreach {clock entry} $hits {
            set budget ""
            if {[dict exists $budgets $name]} {
                set budget source
                set marks [dict get $budgets $name]
                if {$clock eq "" ? (1 in [dict values $marks]) : ([dict exists $marks $clock] && [dict get $marks $clock])} {
                    set budget mean
                }
            }
            set key [string trim "$prefix $direction [expr {$clock eq "" ? "-" : $clock}] [expr {$budget eq "source" ? "source" : ""}]"]
            dict set groups $key prefix $prefix
            dict set groups $key direction $direction
            dict set groups $key clock $clock
            dict set groups $key budget $budget
            dict set groups $key ports $name 1
            if {![dict exists $groups $key registers]} {
                dict set groups $key registers {}
            }
            if {[llength $entry]} {
                dict set groups $key registers {*}$entry
            }
        }
        foreach {count field} [list $macros macro_ends $others other_ends] {
            foreach key [dict keys $groups "$prefix $direction *"] {
                if {[dict exists $groups $key ports $name]} {
                    set total [expr {[dict exists $groups $key $field] ? [dict get $groups $key $field] : 0}]
                    dict set groups $key $field [expr {$total + $count}]
                }
            }
        }
    }
    return [list $groups $skipped]
}

# GROUP FIGURES
# means is a list of name and value per clock; each offset is that of the
# earliest and the latest register of the group.
proc group_json {group means} {
    set registers [dict get $group registers]
    set clock [dict get $group clock]
    set fields [list prefix [json_string [dict get $group prefix]] \
        direction [json_string [dict get $group direction]] \
        clock [json_string $clock] \
        budget [json_string [dict get $group budget]] \
        ports [dict size [dict get $group ports]] \
        registers [dict size $registers] \
        macro_ends [expr {[dict exists $group macro_ends] ? [dict get $group macro_ends] : 0}] \
        other_ends [expr {[dict exists $group other_ends] ? [dict get $group other_ends] : 0}]]
    if {[dict size $registers]} {
        set sorted [lsort -real -stride 2 -index 1 $registers]
        lassign [lrange $sorted 0 1] early_pin early
        lassign [lrange $sorted end-1 end] late_pin late
        lappend fields min_ps [format %.2f $early] max_ps [format %.2f $late] skew_ps [format %.2f [expr {$late - $early}]] \
            min_pin [json_string $early_pin] max_pin [json_string $late_pin]
        set offsets {}
        foreach {name value} [dict get $means $clock] {
            lappend offsets $name [json_object min_ps [format %.2f [expr {$early - $value}]] \
                max_ps [format %.2f [expr {$late - $value}]]]
        }
        lappend fields offsets [json_object {*}$offsets]
    }
    json_object {*}$fields
}

proc group_line {label group means mean_name} {
    set registers [dict get $group registers]
    set clock [dict get $group clock]
    if {[dict size $registers] == 0} {
        return [format "%-30s %-9s %5s %9s %9s %7s  no register (%d macro, %d other ends)" $label $clock 0 - - - \
            [expr {[dict exists $group macro_ends] ? [dict get $group macro_ends] : 0}] \
            [expr {[dict exists $group other_ends] ? [dict get $group other_ends] : 0}]]
    }
    set values [lmap {pin value} $registers { set value }]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    set mean [dict get [dict get $means $clock] $mean_name]
    format "%-30s %-9s %5d %9.1f %9.1f %7.1f %+8.1f %+8.1f" $label $clock [dict size $registers] $early $late \
        [expr {$late - $early}] [expr {$early - $mean}] [expr {$late - $mean}]
}

proc table_head {mean_name} {
    format "%-30s %-9s %5s %9s %9s %7s %17s" group clock regs "min ps" "max ps" "skew" "offset from $mean_name"
}

proc write_figures {path fields lines} {
    set handle [open $path.json w]
    puts $handle [json_object {*}$fields]
    close $handle
    set handle [open $path.txt w]
    puts $handle [join $lines "\n"]
    close $handle
}

proc session_clocks {} {
    set clocks {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            lappend clocks $clock
        }
    }
    return $clocks
}

# ONE LEVEL
# A level alone: blocks are macros by their Liberty views, so their clock pins
# are recorded with their arrival instead.
proc level_clock_figures {path level mode corner} {
    lassign [port_budgets $path.sdc] budgets references
    set arrivals {}
    set means {}
    set clock_fields {}
    foreach clock [session_clocks] {
        set name [get_name $clock]
        set registers [register_arrivals $clock]
        dict set arrivals $name $registers
        set session [mean_clock_arrival $name]
        set own [mean_of [arrival_values $registers]]
        dict set means $name [list session $session registers $own]
        # The loads of the clock port's net give the arrival where the level's
        # own tree starts, without the port's driving cell, which the flat view
        # replaces with the top's tree.
        set source [lindex [get_property $clock sources] 0]
        set source_ps [pin_arrival $source $name]
        set roots {}
        foreach pin [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"] {
            lappend roots [pin_arrival $pin $name]
        }
        set reference_fields {}
        if {[dict exists $references $name]} {
            foreach pin [dict keys [dict get $references $name]] {
                set cell [get_full_name [get_property [get_pins $pin] instance]]
                if {[dict exists $registers $cell]} {
                    lappend reference_fields $pin [format %.2f [lindex [dict get $registers $cell] 1]]
                }
            }
        }
        lappend clock_fields $name [json_object period_ps [get_property $clock period] \
            mean_ps [format %.3f $session] register_mean_ps [format %.3f $own] registers [dict size $registers] \
            source_ps [format %.3f $source_ps] root_ps [format %.3f [mean_of $roots]] \
            reference_pins [json_object {*}$reference_fields]]
    }

    set block_fields {}
    foreach cell [get_cells -quiet -filter "is_macro == true" *] {
        if {[get_property $cell is_memory]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            foreach clock [session_clocks] {
                set name [get_name $clock]
                if {![catch {pin_arrival $pin $name} arrival]} {
                    lappend block_fields [get_full_name $cell] [json_object pin [json_string [get_full_name $pin]] \
                        clock [json_string $name] arrival_ps [format %.2f $arrival]]
                }
            }
        }
    }

    set ports {}
    foreach port [dict keys $budgets] {
        lappend ports [get_ports $port]
    }
    lassign [port_groups $ports $arrivals $budgets] groups skipped
    set group_fields {}
    set lines [list "$level $mode $corner: port registers against the level's mean arrival"]
    foreach name [dict keys $means] {
        lappend lines [format "  %s mean %.1f ps over %d registers (%.1f without macros)" $name \
            [dict get $means $name session] [dict size [dict get $arrivals $name]] [dict get $means $name registers]]
    }
    lappend lines "" [table_head mean]
    foreach key [lsort [dict keys $groups]] {
        set group [dict get $groups $key]
        lappend group_fields $key [group_json $group $means]
        lappend lines [group_line $key $group $means session]
    }
    write_figures $path [list view [json_string level] level [json_string $level] \
        mode [json_string $mode] corner [json_string $corner] \
        clocks [json_object {*}$clock_fields] blocks [json_object {*}$block_fields] \
        groups [json_object {*}$group_fields]] $lines
    puts "port clocks $level $mode $corner: [dict size $groups] groups written to $path.json"
}

# FLAT VIEW
# The top with every tile as a netlist. Top ports are grouped as at the top
# level, and each tile's pins as at the tile level, against the flat mean,
# the mean of the top's own registers and the tile's own mean.
proc flat_clock_figures {path tiles mode corner} {
    lassign [port_budgets $path.sdc] budgets references
    set tile_names [lmap tile $tiles { get_full_name $tile }]
    set arrivals {}
    set means {}
    set clock_fields {}
    foreach clock [session_clocks] {
        set name [get_name $clock]
        set registers [register_arrivals $clock]
        dict set arrivals $name $registers
        set top_values {}
        dict for {cell entry} $registers {
            if {[lsearch -exact $tile_names [lindex [split $cell /] 0]] < 0} {
                lappend top_values [lindex $entry 1]
            }
        }
        set session [mean_clock_arrival $name]
        set entry [list session $session registers [mean_of [arrival_values $registers]] top [mean_of $top_values]]
        set tile_fields {}
        foreach tile $tile_names {
            set values [arrival_values $registers $tile/]
            if {[llength $values]} {
                lappend entry $tile [mean_of $values]
                lappend tile_fields $tile [format %.3f [mean_of $values]]
            }
        }
        dict set means $name $entry
        lappend clock_fields $name [json_object period_ps [get_property $clock period] \
            mean_ps [format %.3f $session] register_mean_ps [format %.3f [dict get $entry registers]] \
            top_mean_ps [format %.3f [dict get $entry top]] registers [dict size $registers] \
            top_registers [llength $top_values] tile_means_ps [json_object {*}$tile_fields]]
    }

    set ports {}
    foreach port [dict keys $budgets] {
        lappend ports [get_ports $port]
    }
    lassign [port_groups $ports $arrivals $budgets] groups skipped
    set top_fields {}
    set lines [list "flat $mode $corner: port registers against the flat mean and the top's own registers"]
    foreach name [dict keys $means] {
        lappend lines [format "  %s mean %.1f ps over %d registers, top's own %.1f ps" $name \
            [dict get $means $name session] [dict size [dict get $arrivals $name]] [dict get $means $name top]]
    }
    set top_means [dict map {name entry} $means { dict filter $entry key session registers top }]
    lappend lines "" "top ports" [table_head "flat mean"]
    foreach key [lsort [dict keys $groups]] {
        set group [dict get $groups $key]
        lappend top_fields $key [group_json $group $top_means]
        lappend lines [group_line $key $group $means session]
    }

    # Tile pins without an arrival are held by case analysis (scan_en).
    set tile_fields {}
    set worst {}
    foreach tile $tiles {
        set tile_name [get_full_name $tile]
        set pins {}
        foreach pin [get_pins $tile_name/*] {
            set arrival [get_property $pin arrival_max]
            if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
                lappend pins $pin
            }
        }
        lassign [port_groups $pins $arrivals {} $tile_name] tile_groups tile_skipped
        set fields {}
        foreach key [lsort [dict keys $tile_groups]] {
            set group [dict get $tile_groups $key]
            set clock [dict get $group clock]
            set tile_means {}
            if {$clock ne ""} {
                set entry [dict get $means $clock]
                set tile_means [dict create $clock [list session [dict get $entry session] top [dict get $entry top] \
                    tile [dict get $entry $tile_name]]]
            }
            lappend fields $key [group_json $group $tile_means]
            dict for {pin value} [dict get $group registers] {
                set offset [expr {$value - [dict get $means $clock $tile_name]}]
                if {![dict exists $worst $key] || abs($offset) > abs([lindex [dict get $worst $key] 0])} {
                    dict set worst $key [list $offset $pin]
                }
            }
        }
        lappend tile_fields $tile_name [json_object clock_pins [json_array {*}[lmap name $tile_skipped { json_string $name }]] \
            groups [json_object {*}$fields]]
    }
    lappend lines "" "tile pins, farthest register of all tiles from its own tile's mean"
    foreach key [lsort [dict keys $worst]] {
        lassign [dict get $worst $key] offset pin
        lappend lines [format "%-30s %+8.1f ps  %s" $key $offset $pin]
    }
    write_figures $path [list view [json_string flat] mode [json_string $mode] corner [json_string $corner] \
        clocks [json_object {*}$clock_fields] groups [json_object {*}$top_fields] \
        tiles [json_object {*}$tile_fields]] $lines
    puts "port clocks flat $mode $corner: [dict size $groups] top groups, [llength $tiles] tiles written to $path.json"
}
