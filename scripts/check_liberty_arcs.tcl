set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set bound $::env(BOUND_PS)
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "arcs: $text"
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# INPUTS
foreach name {NETLIST SPEF SDC_FILE VIEW} {
    if {![file readable $::env($name)]} {
        error "liberty arcs: no $name at $::env($name)"
    }
}
foreach lib $::env(LIBS) {
    if {![file readable $lib]} {
        error "liberty arcs: no library $lib"
    }
}

# NETLIST
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top

# CONSTRAINTS
# The functional constraints without their driving cells, as the views were
# written, so that each clock port sees an ideal edge. The lines are dropped
# here rather than read from the flow's filtered copy, so that the check does
# not rest on the filter that it checks. The parasitics follow the
# constraints, since a load set after them is timed wrongly until they are
# read again.
set sdc $::env(WORK_DIR)/${top}_${corner}_model.sdc
set file [open $sdc w]
foreach line [split [read_text $::env(SDC_FILE)] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $file $line
    }
}
close $file
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# A timing model carries no derate, because the chip's timer derates its arcs
# as cell delays. The netlist is therefore timed without the derates too.
unset_timing_derate

# LIBERTY TEXT
# Argument and body of each group
proc groups {text name} {
    set found {}
    foreach {head argument} [regexp -all -inline -indices "\\m${name}\\s*\\((\[^)\]*)\\)\\s*\[\x7b\]" $text] {
        set open [lindex $head 1]
        set depth 0
        set position $open
        while {[regexp -start $position -indices {[{}]} $text brace]} {
            set position [lindex $brace 0]
            if {[string index $text $position] eq "\{"} {
                incr depth
            } elseif {[incr depth -1] == 0} {
                break
            }
            incr position
        }
        if {$depth != 0} {
            error "liberty arcs: $name group without its closing brace"
        }
        lappend found [string trim [string range $text {*}$argument] "\" "] [string range $text [expr {$open + 1}] [expr {$position - 1}]]
    }
    return $found
}

proc attribute {body name} {
    if {[regexp "\\m${name}\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" $body -> value]} {
        return [string trim $value]
    }
    return ""
}

proc numbers {text} {
    lmap value [split $text ","] {
        if {![string is double -strict [string trim $value]]} {
            error "liberty arcs: no number in \"$text\""
        }
        string trim $value
    }
}

# Variables, indices and rows of a table
proc table {body template_name} {
    global templates
    set variables {}
    set indices {}
    if {$template_name ne "scalar"} {
        if {![dict exists $templates $template_name]} {
            error "liberty arcs: no template $template_name"
        }
        lassign [dict get $templates $template_name] variables indices
    }
    foreach axis {1 2} {
        if {[regexp "index_${axis}\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
            lset indices [expr {$axis - 1}] [numbers $values]
        }
    }
    if {![regexp {values\s*\(([^)]*)\)} $body -> values]} {
        error "liberty arcs: table without values"
    }
    set rows [lmap {- row} [regexp -all -inline {"([^"]*)"} $values] { numbers $row }]
    return [list $variables $indices $rows]
}

# Linear, extrapolated past the ends
proc interpolate {index values point} {
    set count [llength $index]
    if {$count == 1} {
        return [lindex $values 0]
    }
    set segment 0
    while {$segment < $count - 2 && $point > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    expr {$y0 + ($y1 - $y0) * ($point - $x0) / ($x1 - $x0)}
}

proc look_up {table transition load} {
    lassign $table variables indices rows
    set point {}
    foreach variable $variables {
        switch -- $variable {
            input_net_transition -
            related_pin_transition { lappend point $transition }
            total_output_net_capacitance { lappend point $load }
            default { error "liberty arcs: table over $variable" }
        }
    }
    switch -- [llength $variables] {
        0 { return [lindex $rows 0 0] }
        1 { return [interpolate [lindex $indices 0] [lindex $rows 0] [lindex $point 0]] }
        2 {
            set column [lmap row $rows { interpolate [lindex $indices 1] $row [lindex $point 1] }]
            return [interpolate [lindex $indices 0] $column [lindex $point 0]]
        }
    }
}

# VIEW
set library [regsub -all {/\*.*?\*/} [regsub -all {\\\n} [read_text $::env(VIEW)] " "] " "]
set templates {}
foreach {name body} [groups $library lu_table_template] {
    set variables {}
    set indices {}
    foreach axis {1 2 3} {
        set variable [attribute $body variable_$axis]
        if {$variable eq ""} {
            break
        }
        lappend variables $variable
        if {![regexp "index_${axis}\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> values]} {
            error "liberty arcs: template $name without index_$axis"
        }
        lappend indices [numbers $values]
    }
    dict set templates $name [list $variables $indices]
}

# The early delays stand in the arc that has an sdf_cond, the late ones in
# the arc without.
set cells [groups $library cell]
if {[llength $cells] != 2 || [lindex $cells 0] ne $top} {
    error "liberty arcs: [file tail $::env(VIEW)] holds no single cell $top"
}
set arcs {}
set pin_capacitance {}
foreach {pin body} [groups [lindex $cells 1] pin] {
    foreach edge {rise fall} {
        set capacitance [attribute $body ${edge}_capacitance]
        if {$capacitance eq ""} {
            set capacitance [attribute $body capacitance]
        }
        dict set pin_capacitance $pin $edge [expr {$capacitance eq "" ? 0.0 : $capacitance}]
    }
    foreach {- timing} [groups $body timing] {
        if {[attribute $timing timing_type] ne "rising_edge"} {
            continue
        }
        set side [expr {[attribute $timing sdf_cond] eq "" ? "late" : "early"}]
        set key [list $pin [attribute $timing related_pin] $side]
        if {[dict exists $arcs $key]} {
            fault "$pin has two $side arcs from [attribute $timing related_pin]"
        }
        foreach edge {rise fall} {
            set tables [groups $timing cell_$edge]
            if {[llength $tables] != 2} {
                fault "$pin has no cell_$edge in its $side arc"
                continue
            }
            dict set arcs $key $edge [table [lindex $tables 1] [lindex $tables 0]]
        }
    }
}

# NETLIST DELAYS
# From the rising edge at each clock port through the tree and the launching
# register to every output that a register drives, at the output's load and
# the clock port's own transition.
set time_scale [sta::unit_scale time]
set capacitance_scale [sta::unit_scale capacitance]
set delays {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || [llength [get_ports -quiet [get_full_name $sources]]] != 1} {
        continue
    }
    set clock_port [get_full_name $sources]
    set edge_time [expr {[lindex [$clock waveform] 0] / $time_scale}]
    set registers [all_registers -clock_pins -rise_clock $clock]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) / $capacitance_scale}]
        foreach {side path_delay} {late max early min} {
            set transition [get_property [get_ports $clock_port] slew_${path_delay}_rise]
            foreach edge {rise fall} {
                set ends [find_timing_paths -from $registers -to $port -${edge}_to $port -path_delay $path_delay -unconstrained]
                if {[llength $ends] == 0} {
                    continue
                }
                set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
                dict set delays [list $name $clock_port $side] $edge [list [expr {$arrival - $edge_time}] $transition $load]
            }
        }
    }
}
if {[dict size $delays] == 0} {
    error "liberty arcs: no output of $top is driven by a register"
}

# COMPARISON
# The timer loads an arc with the pin's own capacitance in the view on top of
# the port's load, so the table is read there. An arc beyond the bound either
# way no longer stands for the netlist, and a driver's delay could hide behind
# an error of the other sign.
set report [open $::env(REPORT) w]
puts $report [join {port clock arc edge transition load view netlist difference} "\t"]
set ports {}
set worst {0 {}}
dict for {key edges} $delays {
    lassign $key name clock_port side
    dict set ports $name 1
    if {![dict exists $arcs $key]} {
        fault "$name has no $side rising arc from $clock_port in [file tail $::env(VIEW)]"
        continue
    }
    dict for {edge figures} $edges {
        lassign $figures netlist transition load
        if {![dict exists $arcs $key $edge]} {
            continue
        }
        set view [look_up [dict get $arcs $key $edge] $transition [expr {$load + [dict get $pin_capacitance $name $edge]}]]
        set difference [expr {$view - $netlist}]
        puts $report [join [list $name $clock_port $side $edge {*}[lmap value [list $transition $load $view $netlist $difference] {format %.2f $value}]] "\t"]
        puts [format "%-16s %-5s %-4s view %7.2f  netlist %7.2f  difference %+6.2f ps" $name $side $edge $view $netlist $difference]
        if {abs($difference) > abs([lindex $worst 0])} {
            set worst [list $difference "$name $side $edge"]
        }
        if {$difference > $bound} {
            fault [format "%s %s %s: the view's arc exceeds the netlist by %.2f ps" $name $side $edge $difference]
        } elseif {$difference < -$bound} {
            fault [format "%s %s %s: the view's arc falls short of the netlist by %.2f ps" $name $side $edge [expr {-$difference}]]
        }
    }
}
close $report

# Arcs without a register
dict for {key -} $arcs {
    if {![dict exists $delays $key]} {
        fault "[lindex $key 0] has a [lindex $key 2] rising arc from [lindex $key 1], but no register drives it from there"
    }
}

# VERDICT
puts [format "arcs %s %s: %d outputs, %d arcs, clock transition %s ps, largest difference %+.2f ps (%s), bound %s ps" \
    $top $corner [dict size $ports] [dict size $arcs] \
    [join [lsort -unique [lmap {key edges} $delays { format %.1f [lindex [dict values $edges] 0 1] }]] /] {*}$worst $bound]
if {[llength $faults]} {
    puts "ARCS FAIL $top $corner: [llength $faults] faults, the first: [lindex $faults 0]"
    exit 1
}
puts "ARCS PASS $top $corner"
