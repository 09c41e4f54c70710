# INPUTS
# A missing or unreadable input stops the check with a failing verdict.
proc stop {text} {
    puts "spares check: FAIL cannot run: $text"
    exit 1
}

foreach name {ODB_FILE LEVEL REACH_UM SHARE_MIN SHARE_MAX SPARE_MIX OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {REACH_UM SHARE_MIN SHARE_MAX} {
    if {![string is double -strict $::env($name)]} {
        stop "$name is not a number ($::env($name))"
    }
}
set level $::env(LEVEL)
set reach_limit $::env(REACH_UM)
set share_min $::env(SHARE_MIN)
set share_max $::env(SHARE_MAX)
set used_ok 0
if {[info exists ::env(USED_OK)] && $::env(USED_OK) ne ""} {
    if {$::env(USED_OK) ni {0 1}} {
        stop "USED_OK is neither 0 nor 1 ($::env(USED_OK))"
    }
    set used_ok $::env(USED_OK)
}

if {![file readable $::env(SPARE_MIX)]} {
    stop "no spare mix $::env(SPARE_MIX)"
}
source $::env(SPARE_MIX)
foreach name {spare_mix spare_clock spare_tie} {
    if {![info exists $name]} {
        stop "$::env(SPARE_MIX) sets no $name"
    }
}
if {[llength $spare_mix] == 0 || [llength $spare_mix] % 2 != 0} {
    stop "spare_mix in $::env(SPARE_MIX) is not a list of cells and counts"
}
set mix [dict create]
foreach {master_name count} $spare_mix {
    if {![string is integer -strict $count] || $count < 1} {
        stop "spare_mix gives $master_name the count $count"
    }
    dict incr mix $master_name $count
}

if {![file readable $::env(ODB_FILE)]} {
    stop "no database $::env(ODB_FILE)"
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
    stop "$::env(ODB_FILE) does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$::env(ODB_FILE) holds no block"
}
set units [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    global failures
    lappend failures $text
}

proc microns {value} {
    global units
    expr {double($value) / $units}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# CELLS
# Placed cells are every instance but the physical-only ones: macros, taps,
# fill, decap and endcaps. Spares, tie cells included, are placed cells.
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set placed 0
set physical 0
set macros 0
set registers {}
set register_masters [dict create]
set clock_gates [dict create]
set clusters [dict create]
set spare_masters [dict create]
set spare_gates 0
set spare_flops 0
set spare_ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in $physical_types || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        incr physical
        continue
    }
    incr placed
    if {[regexp {^(spare_[0-9]+)_(.+)$} $name -> cluster part]} {
        if {![$inst isPlaced]} {
            fail "$name is not placed"
        }
        dict lappend clusters $cluster $inst
        dict incr spare_masters [$master getName]
        if {$part eq "tie"} {
            incr spare_ties
        } elseif {[$master isSequential]} {
            incr spare_flops
        } else {
            incr spare_gates
        }
        continue
    }
    if {[$master isSequential]} {
        if {[string match ICG* [$master getName]]} {
            dict incr clock_gates [$master getName]
        } else {
            lappend registers $inst
            dict incr register_masters [$master getName]
        }
    }
}
set spares [expr {$spare_gates + $spare_flops + $spare_ties}]
if {[dict size $clusters] == 0} {
    stop "no spare cluster in $::env(ODB_FILE)"
}
if {[llength $registers] == 0} {
    stop "no register in $::env(ODB_FILE)"
}

# MIX
# Each cluster holds exactly one tie cell and the mix, and a spare's name
# gives its cell.
set cluster_centres [dict create]
set cluster_ties [dict create]
dict for {cluster cells} $clusters {
    set counts [dict create]
    set ties {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        set part [string range [$inst getName] [string length ${cluster}_] end]
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$part eq "tie"} {
            lappend ties $inst
            if {$master_name ne $spare_tie} {
                fail "[$inst getName] is $master_name, not $spare_tie"
            }
            continue
        }
        set kind [string tolower [lindex [split $master_name _] 0]]
        if {![regexp "^${kind}_\[0-9\]+\$" $part]} {
            fail "[$inst getName] is named for another cell than its $master_name"
        }
        dict incr counts $master_name
    }
    dict set cluster_centres $cluster [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    if {[llength $ties] != 1} {
        fail "$cluster has [llength $ties] tie cells"
    } else {
        dict set cluster_ties $cluster [lindex $ties 0]
    }
    dict for {master_name count} $mix {
        set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
        if {$found != $count} {
            fail "$cluster has $found $master_name, the mix $count"
        }
    }
    dict for {master_name count} $counts {
        if {![dict exists $mix $master_name]} {
            fail "$cluster has $count $master_name, which the mix lacks"
        }
    }
}

# SHARE
set share [expr {100.0 * $spares / $placed}]
if {$share < $share_min || $share > $share_max} {
    fail "spares are [format %.2f $share]% of placed cells, not within $share_min% to $share_max%"
}

# REACH
# Manhattan distance from each register's centre to the nearest cluster
# centre.
set worst_reach -1.0
set worst_register {}
set worst_cluster {}
set over 0
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest {}
    set nearest_cluster {}
    dict for {cluster site} $cluster_centres {
        lassign $site site_x site_y
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
            set nearest_cluster $cluster
        }
    }
    if {$nearest > $reach_limit} {
        incr over
    }
    if {$nearest > $worst_reach} {
        set worst_reach $nearest
        set worst_register [$inst getName]
        set worst_cluster $nearest_cluster
    }
}
if {$over > 0} {
    fail "$over registers lie farther than $reach_limit um from every cluster, the worst $worst_register at [format %.3f $worst_reach] um"
}

# CLOCK
# A clock net leads back to the clock port through buffers, inverters and
# clock gates.
proc on_clock {net} {
    global spare_clock
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $spare_clock} {
                return 1
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return 0
        }
        set clock_inputs {}
        set signal_inputs {}
        foreach iterm [$driver getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getSigType] eq "CLOCK"} {
                lappend clock_inputs $iterm
            } else {
                lappend signal_inputs $iterm
            }
        }
        if {[llength $clock_inputs] == 1} {
            set net [[lindex $clock_inputs 0] getNet]
        } elseif {[llength $clock_inputs] == 0 && [llength $signal_inputs] == 1} {
            set net [[lindex $signal_inputs 0] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# TIES AND PINS
# A spare is tied when every input but the flop's clock is on its own
# cluster's tie net, and a tied spare drives nothing. A spare with an input
# off the tie net has been taken by a fix, which USED_OK allows.
set used {}
set foreign_loads {}
set flops_clocked 0
dict for {cluster cells} $clusters {
    set low {}
    if {[dict exists $cluster_ties $cluster]} {
        set tie [dict get $cluster_ties $cluster]
        if {![$tie isDoNotTouch]} {
            fail "[$tie getName] has no dont_touch"
        }
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set low [$iterm getNet]
            }
        }
        if {$low eq {} || $low eq "NULL"} {
            fail "[$tie getName] drives no net"
            set low {}
        } else {
            if {[$low getName] ne "${cluster}_low"} {
                fail "[$tie getName] drives [$low getName], not ${cluster}_low"
            }
            if {![$low isDoNotTouch]} {
                fail "tie net [$low getName] has no dont_touch"
            }
            if {[llength [$low getBTerms]] > 0} {
                fail "tie net [$low getName] reaches a port"
            }
            foreach iterm [$low getITerms] {
                set inst [$iterm getInst]
                set io [[$iterm getMTerm] getIoType]
                if {$io ne "INPUT" && $inst ne $tie} {
                    fail "tie net [$low getName] is also driven by [$inst getName]/[[$iterm getMTerm] getName]"
                }
                if {$io eq "INPUT" && ![string match ${cluster}_* [$inst getName]]} {
                    lappend foreign_loads "[$inst getName]/[[$iterm getMTerm] getName] on [$low getName]"
                }
            }
        }
    }

    foreach inst $cells {
        set master [$inst getMaster]
        if {[$inst getName] eq "${cluster}_tie"} continue
        set flop [$master isSequential]
        if {!$flop && ![$inst isDoNotTouch]} {
            fail "[$inst getName] has no dont_touch"
        }
        set untied {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin [$mterm getName]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$net ne "NULL"} {
                    lappend outputs $iterm
                }
                continue
            }
            if {$flop && [$mterm getSigType] eq "CLOCK"} {
                if {[on_clock $net]} {
                    incr flops_clocked
                } else {
                    fail "[$inst getName]/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on the $spare_clock tree"
                }
                continue
            }
            if {$net eq "NULL"} {
                fail "[$inst getName]/$pin is unconnected"
            } elseif {$low eq {} || $net ne $low} {
                lappend untied "$pin [$net getName]"
            }
        }
        if {[llength $untied] > 0} {
            set driven [lmap iterm $outputs { format "%s %s" [[$iterm getMTerm] getName] [[$iterm getNet] getName] }]
            if {$used_ok} {
                lappend used [list [$inst getName] [$master getName] $untied $driven]
            } else {
                fail "[$inst getName] is not tied: [join $untied {, }]"
            }
            continue
        }
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is tied but drives [$net getName]"
            }
        }
    }
}

# REPORT
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_counts {counts} {
    set entries {}
    foreach key [lsort [dict keys $counts]] {
        lappend entries "[json_string $key]: [dict get $counts $key]"
    }
    return "\{[join $entries {, }]\}"
}

proc json_list {items} {
    if {[llength $items] == 0} {
        return {[]}
    }
    return "\[\n    [join [lmap item $items { json_string $item }] ",\n    "]\n  \]"
}

set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
set clock_gate_count [tcl::mathop::+ 0 {*}[dict values $clock_gates]]
set output [open $::env(OUTPUT) w]
puts $output "\{"
puts $output "  \"database\": [json_string $::env(ODB_FILE)],"
puts $output "  \"level\": [json_string $level],"
puts $output "  \"verdict\": [json_string $verdict],"
puts $output "  \"used_ok\": $used_ok,"
puts $output "  \"placed_cells_definition\": [json_string {every instance but macros, taps, fill, decap and endcaps; spare gates, spare flops and tie cells counted in}],"
puts $output "  \"placed_cells\": $placed,"
puts $output "  \"physical_cells\": $physical,"
puts $output "  \"macros\": $macros,"
puts $output "  \"clusters\": [dict size $clusters],"
puts $output "  \"spare_cells\": $spares,"
puts $output "  \"spare_gates\": $spare_gates,"
puts $output "  \"spare_flops\": $spare_flops,"
puts $output "  \"tie_cells\": $spare_ties,"
puts $output "  \"spares_by_cell\": [json_counts $spare_masters],"
puts $output "  \"mix\": [json_counts $mix],"
puts $output "  \"share_pct\": [format %.3f $share],"
puts $output "  \"share_limits_pct\": \[$share_min, $share_max\],"
puts $output "  \"register_definition\": [json_string {sequential standard cells but spares and clock gates (ICG)}],"
puts $output "  \"registers\": [llength $registers],"
puts $output "  \"registers_by_cell\": [json_counts $register_masters],"
puts $output "  \"clock_gates\": $clock_gate_count,"
puts $output "  \"clock_gates_by_cell\": [json_counts $clock_gates],"
puts $output "  \"reach_limit_um\": $reach_limit,"
puts $output "  \"worst_reach_um\": [format %.3f $worst_reach],"
puts $output "  \"worst_register\": [json_string $worst_register],"
puts $output "  \"worst_cluster\": [json_string $worst_cluster],"
puts $output "  \"registers_over_reach\": $over,"
puts $output "  \"spare_flops_on_clock\": $flops_clocked,"
set entries {}
dict for {cluster site} $cluster_centres {
    lassign $site x y
    lappend entries [format {{"cluster": %s, "x_um": %.3f, "y_um": %.3f, "cells": %d}} \
        [json_string $cluster] $x $y [llength [dict get $clusters $cluster]]]
}
puts $output "  \"cluster_centres\": \[\n    [join $entries ",\n    "]\n  \],"
set entries [lmap entry $used {
    lassign $entry name master_name untied driven
    format {{"cell": %s, "master": %s, "inputs_off_tie": [%s], "outputs": [%s]}} [json_string $name] [json_string $master_name] \
        [join [lmap item $untied { json_string $item }] {, }] [join [lmap item $driven { json_string $item }] {, }]
}]
puts $output "  \"used\": [expr {[llength $entries] ? "\[\n    [join $entries ",\n    "]\n  \]" : {[]}}],"
puts $output "  \"other_loads_on_tie_nets\": [json_list $foreign_loads],"
puts $output "  \"failures\": [json_list $failures]"
puts $output "\}"
close $output

# SUMMARY
puts "spares check: $level, [dict size $clusters] clusters, $spares spares ($spare_gates gates, $spare_flops flops, $spare_ties tie cells)\
    of $placed placed cells, [format %.2f $share]% (limits $share_min% to $share_max%)"
puts "spares check: $level, [llength $registers] registers ($clock_gate_count clock gates apart), worst reach\
    [format %.3f $worst_reach] um ($worst_register to $worst_cluster), limit $reach_limit um"
if {$used_ok} {
    puts "spares check: $level, [llength $used] spares used"
    foreach entry [lrange $used 0 9] {
        puts "  used [lindex $entry 0] ([lindex $entry 1])"
    }
}
foreach text [lrange $failures 0 9] {
    puts "  $text"
}
if {[llength $failures] > 10} {
    puts "  and [expr {[llength $failures] - 10}] more in $::env(OUTPUT)"
}
if {$verdict ne "PASS"} {
    puts "spares check: FAIL $level, [llength $failures] faults in $::env(ODB_FILE)"
    exit 1
}
puts "spares check: PASS $level, $::env(ODB_FILE)"
