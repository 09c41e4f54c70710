# The top's ECO is the shared one, then a clean-up of the repaired routes.
# Its repair keeps the stages' setup margin: without it, the repair's buffers
# for slew took the top from +225 ps to +11 ps at SS.
source $::env(FLOW_DIR)/settings.tcl
set ::routed_repair_setup_margin $setup_margin
source $::env(FLOW_DIR)/../eco.tcl

# CLEAN-UP OF THE REPAIRED ROUTES
# The repair routes the nets it changed again from what is left of their wires,
# and at the top it left stubs behind, such as a 28 nm piece of M5 with its
# patch where an M4 segment had gone (net721, a width fault that the router's
# own count missed). The routed layout is checked as a whole, and every net
# that a violation names loses its wires and is routed again, up to
# eco_cleanup_rounds times.
set eco_cleanup_rounds 3
set block [ord::get_db_block]
for {set round 1} {$round <= $eco_cleanup_rounds} {incr round} {
    lassign [check_routed_rules $reports/eco_rules_$round.rpt] count names
    puts "eco clean-up round $round: $count violations on [llength $names] nets"
    if {$count == 0} break
    if {$round == $eco_cleanup_rounds} {
        error "$count rule violations are left after the ECO, see $reports/eco_rules_$round.rpt"
    }
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "violation on net $name, which the design does not have"
        }
        # Supply wires are the grid's, which the router does not touch; a
        # violation of theirs stays and fails the last round.
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set overflow [global_route_overflow -end_incremental]
    if {$overflow > 0} {
        error "the clean-up's global route ends with overflow $overflow"
    }
    detailed_route -output_drc $reports/eco_route_drc_$round.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

# The clean-up changed wires, so timing is read again and the layout saved
# once more.
extract_for_timing
report_scenes $reports/eco_after.txt
global_connect
check_supplies
write_db $results/eco.odb
write_def $results/eco.def
