set_thread_count $::env(THREADS)
set reports $::env(REPORT_DIR)
file mkdir $reports

# DESIGN
# Read the DEF, not the routed database: the router crashed on nets converted
# this way in a session started from the database.
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set bottom_layer $::env(BOTTOM_LAYER)
set top_layer $::env(TOP_LAYER)
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# CHANGED NETS
set changed {}
set file [open $::env(NET_LIST)]
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match #* $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: net $name of $::env(NET_LIST) is not in $::env(DEF_FILE)"
    }
    if {[$net isSpecial]} {
        error "eco route: net $name is a special net"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco route: net $name still has wiring in $::env(DEF_FILE)"
    }
    dict set changed $name $net
}
close $file
if {[dict size $changed] == 0} {
    error "eco route: $::env(NET_LIST) names no net"
}

# HELD NETS
# Every other net becomes special and carries its own shapes as special
# wires, so the router treats them as fixed metal of that net. Wire type
# FIXED on ordinary wires does not hold them, and the router would move them.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special_wire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: [dict size $changed] nets to route, $held nets held with $held_shapes shapes"

# GLOBAL ROUTE
set_routing_layers -signal $bottom_layer-$top_layer
if {[catch {global_route -congestion_report_file $reports/eco_route_congestion.rpt} message]} {
    error "eco route: global route failed or overflowed: $message"
}

# DETAILED ROUTE
set drc_report $reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# CHECKS
# An empty report means no violation is left. Any text in it counts, in case
# its format has no line that names the violation type.
set violations 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set file [open $drc_report]
    set violations [llength [regexp -all -inline -line {violation type} [read $file]]]
    close $file
    if {$violations == 0} {
        set violations 1
    }
}
set faults {}
if {$violations > 0} {
    lappend faults "$violations DRC violations in $drc_report"
}

# Vias are judged by their upper layer, so a via up to the layer above the
# top layer also fails.
set unrouted {}
set above {}
foreach name [dict keys $changed] {
    set wire [[dict get $changed $name] getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend above $name
            break
        }
    }
}
if {[llength $unrouted]} {
    lappend faults "unrouted: [join $unrouted { }]"
}
if {[llength $above]} {
    lappend faults "wire above $top_layer: [join $above { }]"
}

# Opens and dead ends
set opens [check_wiring -verbose]
if {$opens > 0} {
    lappend faults "$opens wiring faults"
}

# SAVE
write_def $::env(OUTPUT_DEF)
if {[llength $faults]} {
    error "eco route: [join $faults {; }]"
}
puts "eco route: [dict size $changed] nets routed on $bottom_layer to $top_layer, no DRC violation"
