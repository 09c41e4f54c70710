# SCAN REORDER ON THE BUILT TREE
# The chains were stitched by location before the tree existed, so that
# neighbours in a chain often sat under different leaf buffers. Where the
# capturing flop's leaf came later than the launching one's, the shift path
# needed hold buffers: 1,956 of the 2,615 hold endpoints after the first tree
# were scan inputs. Each chain keeps its flops, its input and its end, and is
# ordered again so that it takes all of one leaf net's flops before it moves
# on to the nearest flop under another leaf. The stitching stage's rules stay:
# a tile chain's last flop drives no tile pin, and the ring chain's last flop
# is no synchronizer's first stage.
#
# Needs the procedures of scan_stitch.tcl: centre_of, distance, reaches_tile.

# A jump to another leaf net costs as much as this many um of wire, more than
# the span of any one leaf's cluster.
set leaf_change_cost 60.0

proc clock_net_of {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "scan flop [$flop getName] has no clock net"
    }
    [$pin getNet] getName
}

# Builds a chain backwards from its end like the stitching stage, with a
# change of leaf net counted as extra distance.
proc order_by_leaf {flops end barred} {
    global leaf_change_cost
    set penalty [ord::microns_to_dbu $leaf_change_cost]
    set left {}
    foreach flop $flops {
        dict set left $flop [list [centre_of [$flop findITerm SI]] [clock_net_of $flop]]
    }
    set order {}
    set here $end
    set here_leaf ""
    while {[dict size $left]} {
        set best ""
        dict for {flop entry} $left {
            if {![llength $order] && [$flop getName] in $barred} continue
            lassign $entry place leaf
            set gap [distance $here $place]
            if {$here_leaf ne "" && $leaf ne $here_leaf} {
                set gap [expr {$gap + $penalty}]
            }
            if {$best eq "" || $gap < $best_gap} {
                set best $flop
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            error "every flop left for the chain end is barred"
        }
        lappend order $best
        lassign [dict get $left $best] here here_leaf
        dict unset left $best
    }
    lreverse $order
}

# Follows a chain from the net at its first flop's scan input, flop by flop,
# through the buffers that repair put on the shift nets. Returns the flops in
# shift order and the load that the last flop's output reaches: the tile's
# scan input or the input of the port's output buffer.
proc trace_chain {first_net stop} {
    set flops {}
    set seen {}
    set net $first_net
    while 1 {
        set next ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set nets [lassign $nets here]
            foreach iterm [$here getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[list [$inst getName] $pin] eq $stop} {
                    return [list $flops $iterm]
                }
                if {$pin eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            error "chain from [$first_net getName] ends after [llength $flops] flops without reaching $stop"
        }
        if {[dict exists $seen $next]} {
            error "chain from [$first_net getName] loops at [$next getName]"
        }
        dict set seen $next 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

# Buffers that drive nothing once a chain has left them, and nets without
# loads, go. Spare buffers drive nothing by design and are kept.
proc sweep_dead_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [$inst findITerm Y]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

proc reorder_chain {name first_net stop barred} {
    lassign [trace_chain $first_net $stop] flops sink
    set leaves_before [leaf_changes $flops]
    set order [order_by_leaf $flops [centre_of $sink] $barred]
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    $sink disconnect
    set net $first_net
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan"]
            $output connect $net
        }
    }
    $sink connect $net
    list $name [llength $order] $leaves_before [leaf_changes $order] $order
}

proc leaf_changes {flops} {
    set changes 0
    set last ""
    foreach flop $flops {
        set leaf [clock_net_of $flop]
        if {$last ne "" && $leaf ne $last} {
            incr changes
        }
        set last $leaf
    }
    return $changes
}

proc port_input_net {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    # The port's input buffer, if any, leads to the chain.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# The load that takes the ring chain's last output: the port's output buffer.
proc port_output_stop {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                error "$name is driven by [$inst getName], not by its output buffer"
            }
            return [list [$inst getName] A]
        }
    }
    error "$name has no driver"
}

set block [ord::get_db_block]
set core_flops [scan_flops core_clk]
set ring_flops [scan_flops ring_clk]
set feeding_tiles [lmap flop $core_flops {
    set net [[$flop findITerm QN] getNet]
    expr {$net ne "NULL" && [reaches_tile $net] ? [$flop getName] : [continue]}
}]
set ring_barred [lmap flop $ring_flops {
    expr {[string match *_sync.stage* [$flop getName]] ? [$flop getName] : [continue]}
}]

set reordered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile_(\d+)} [$inst getName] -> index]} {
        lappend reordered [reorder_chain $index [port_input_net "scan_in\[$index\]"] \
            [list [$inst getName] scan_in] $feeding_tiles]
    }
}
lappend reordered [reorder_chain $ring_chain [port_input_net "scan_in\[$ring_chain\]"] \
    [port_output_stop "scan_out\[$ring_chain\]"] $ring_barred]
set swept [sweep_dead_buffers]

set report [open $reports/cts_scan_chains.txt w]
set total_before 0
set total_after 0
foreach entry [lsort -integer -index 0 $reordered] {
    lassign $entry name count before after order
    incr total_before $before
    incr total_after $after
    puts $report "chain $name: $count top flops, leaf changes $before before, $after after"
    foreach flop $order {
        puts $report "  [$flop getName]"
    }
}
close $report
puts "scan reorder: leaf changes $total_before before, $total_after after; $swept dead shift buffers removed"
