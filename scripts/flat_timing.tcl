set mode $::env(MODE)
set corner $::env(CORNER)

# INPUTS
foreach name {TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "flat timing: no $name at $::env($name)"
    }
}

# NETLISTS
# Both levels are read as netlists, so every path inside a tile is timed with
# the top's clock tree and constraints.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_TOP)

set tiles [get_cells -filter "ref_name == $::env(TILE_MODULE)" *]
if {[llength $tiles] == 0} {
    error "flat timing: no $::env(TILE_MODULE) in $::env(DESIGN_TOP)"
}
foreach tile $tiles {
    if {[llength [get_cells -quiet [get_full_name $tile]/*]] == 0} {
        error "flat timing: [get_full_name $tile] is a black box"
    }
}

# PARASITICS
# Each copy of the tile takes the tile's own parasitics under its path.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPORTS
set report $::env(REPORT_DIR)/${mode}_${corner}
report_parasitic_annotation -report_unannotated > $report.annotation.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $report.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $report.hold.txt
report_check_types -violators > $report.violators.txt

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]

# Drivers whose net reaches no load (the spare outputs of full adders) carry
# no parasitics and count for nothing.
set unannotated {}
foreach line [split [read [set handle [open $report.annotation.txt]]] "\n"] {
    set name [lindex $line 0]
    if {[llength $line] != 1 || [catch {get_pins $name} pin] || [llength $pin] != 1} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
close $handle
foreach name [lrange $unannotated 0 4] {
    puts "flat timing: no parasitics at $name"
}
set unannotated [llength $unannotated]

puts [format "flat timing %s %s: %d tiles, setup %.1f ps (total %.1f), hold %.1f ps (total %.1f), %d unannotated drivers" \
    $mode $corner [llength $tiles] $setup $setup_total $hold $hold_total $unannotated]

# PORT CLOCKS
# For the clock check the session writes the port registers' clock figures,
# named by the corner of the parasitics, and ends here, because the timing
# verdict belongs to check-flat.
if {[info exists ::env(CLOCK_DIR)]} {
    if {$unannotated > 0} {
        error "flat clocks: $unannotated drivers without parasitics"
    }
    set parasitics_corner [file rootname [file tail $::env(TOP_SPEF)]]
    source [file join [file dirname [info script]] port_clocks.tcl]
    flat_clock_figures $::env(CLOCK_DIR)/flat_${mode}_$parasitics_corner $tiles $mode $parasitics_corner
    exit 0
}

if {$setup < 0 || $hold < 0 || $unannotated > 0} {
    puts "FLAT TIMING FAIL $mode $corner"
    exit 1
}
puts "FLAT TIMING PASS $mode $corner"
