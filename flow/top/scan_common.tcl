# SCAN PROCEDURES
# Shared by the stitching at placement and the reorder on the built tree.

# POSITIONS
proc centre_of {object} {
    lassign [$object getAvgXY] found x y
    if {!$found} {
        error "no position for [[$object getInst] getName]/[[$object getMTerm] getName]"
    }
    list $x $y
}

proc port_centre {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

# FLOPS BY DOMAIN
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Whether a net reaches a tile pin, directly or through buffers and inverters.
proc reaches_tile {net} {
    global tile_master
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $tile_master} {
                return 1
            }
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return 0
}
