source $::env(FLOW_DIR)/scan_common.tcl

# CHAINS
# Builds a chain backwards from its end, always taking the nearest flop left,
# and returns it in shift order. The first flop taken must not be in barred.
proc order_chain {flops end {barred {}}} {
    set left {}
    foreach flop $flops {
        dict set left $flop [centre_of [$flop findITerm SI]]
    }
    set order {}
    set here $end
    while {[dict size $left]} {
        set best ""
        dict for {flop place} $left {
            if {![llength $order] && [$flop getName] in $barred} continue
            set gap [distance $here $place]
            if {$best eq "" || $gap < $best_gap} {
                set best $flop
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            error "every flop left for the chain end is barred"
        }
        lappend order $best
        set here [dict get $left $best]
        dict unset left $best
    }
    lreverse $order
}

# Joins the flops in order from the net of the chain's input, and returns the
# net of the last flop's output.
proc link_chain {flops input} {
    set net $input
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan"]
            $output connect $net
        }
    }
    return $net
}


set core_flops [scan_flops core_clk]
set ring_flops [scan_flops ring_clk]
set shared [lmap flop $core_flops { expr {$flop in $ring_flops ? [$flop getName] : [continue]} }]
if {[llength $shared]} {
    error "flops on both clocks: $shared"
}

# TILE CHAINS
# Chain k runs from scan_in[k] through its share of the core flops into tile
# k's own chain, which ends at scan_out[k]. Each flop goes to the nearest tile
# whose share is not yet full, so every share lies close to its tile. The last
# flop must not drive a tile pin itself, even through an inverter, or the
# tile's scan input would follow one of its data inputs, which the tile's
# timing model cannot represent.
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {u_tile_(\d+)} [$inst getName] -> index]} {
        lappend found [list [scan $index %d] $inst]
    }
}
set tiles [concat {*}[lsort -integer -index 0 $found]]
set tile_count [dict size $tiles]
set share_size [expr {([llength $core_flops] + $tile_count - 1) / $tile_count}]

set candidates {}
foreach flop $core_flops {
    set place [centre_of [$flop findITerm SI]]
    set gaps [lmap {index tile} $tiles {
        list $index [distance $place [centre_of [$tile findITerm scan_in]]]
    }]
    set gaps [lsort -integer -index 1 $gaps]
    lappend candidates [list $flop [lindex $gaps 0 1] [lmap pair $gaps { lindex $pair 0 }]]
}
set shares [dict create]
dict for {index tile} $tiles {
    dict set shares $index {}
}
foreach candidate [lsort -integer -index 1 $candidates] {
    lassign $candidate flop gap preferences
    foreach index $preferences {
        if {[llength [dict get $shares $index]] < $share_size} {
            dict lappend shares $index $flop
            break
        }
    }
}


set feeding_tiles [lmap flop $core_flops {
    set net [[$flop findITerm QN] getNet]
    expr {$net ne "NULL" && [reaches_tile $net] ? [$flop getName] : [continue]}
}]

set report [open $reports/scan_chains.txt w]
dict for {index tile} $tiles {
    set tile_input [$tile findITerm scan_in]
    set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {[$tile_input getNet] ne $port_net} {
        error "tile $index's scan_in is not on scan_in\[$index\]"
    }
    set chain [order_chain [dict get $shares $index] [centre_of $tile_input] $feeding_tiles]
    $tile_input disconnect
    $tile_input connect [link_chain $chain $port_net]
    puts $report "chain $index: [llength $chain] top flops, then [$tile getName]"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
}

# RING CHAIN
# Chain 16 holds the ring domain alone. Its last flop must not be the first
# stage of a synchronizer, whose value can change at any time.
set output [$block findBTerm "scan_out\[$ring_chain\]"]
set tie_net [$output getNet]
set barred [lmap flop $ring_flops {
    expr {[string match *_sync.stage* [$flop getName]] ? [$flop getName] : [continue]}
}]
set chain [order_chain $ring_flops [port_centre "scan_out\[$ring_chain\]"] $barred]
set last_net [link_chain $chain [[$block findBTerm "scan_in\[$ring_chain\]"] getNet]]
$output disconnect
$output connect $last_net
if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getType] eq "CORE_TIELOW" || [string match TIELO* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}
puts $report "chain $ring_chain: [llength $chain] ring flops"
foreach flop $chain {
    puts $report "  [$flop getName]"
}
close $report

# CHECKS
set loose [lmap inst [$block getInsts] {
    set input [$inst findITerm SI]
    expr {$input ne "NULL" && [$input getNet] eq "NULL" ? [$inst getName] : [continue]}
}]
if {[llength $loose]} {
    error "scan flops outside every chain: [lrange $loose 0 9]"
}
puts "scan chains: [llength $core_flops] core flops in $tile_count shares of at most $share_size,\
    [llength $ring_flops] ring flops in chain $ring_chain"
