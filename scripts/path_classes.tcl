set view $::env(VIEW)

# INPUTS
foreach name {NETLISTS SPEF SDC_FILE OUTPUT} {
    if {$::env($name) eq ""} {
        error "path classes: $name is empty"
    }
}

# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(DESIGN_TOP)

# PARASITICS
# In the flat view each copy of the tile takes the tile's own parasitics under
# its path.
read_spef $::env(SPEF)
set tiles {}
if {$view eq "flat"} {
    set tiles [get_cells -filter "ref_name == $::env(TILE_MODULE)" *]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLASSES
# Each class is a name and the arguments that select its paths. A class that
# selects no path is a fault of this list, never a pass.
proc registers {pattern} {
    get_cells -hierarchical -filter "is_sequential == true" $pattern
}

proc tile_pins {pattern} {
    get_pins g_tile_*.u_tile_*/$pattern
}

set classes {}
set setup_only {}
switch -- $view {
    tile {
        lappend classes \
            loop [list -from [registers {u_survivor_select.path_metric* u_survivor_select.branch_row*}] \
                -to [registers {u_survivor_select.path_metric* u_survivor_select.branch_row*}]] \
            history [list -to [registers u_survivor_select.history*]] \
            into_loop [list -to [registers u_survivor_select.*]] \
            inputs [list -from [all_inputs]] \
            outputs [list -to [all_outputs]] \
            branch_metrics [list -to [registers u_branch_metrics.*]] \
            filter [list -to [registers u_whitening_filter.*]] \
            gradient [list -to [registers u_lms_gradient.*]]
    }
    top - flat {
        lappend classes \
            tap_broadcast [list -through [tile_pins tap_*]] \
            tile_configuration [list -through [tile_pins cfg_*]] \
            tile_samples [list -through [tile_pins smp_*]] \
            tile_decisions [list -through [tile_pins dec_*]] \
            tile_gradients [list -through [tile_pins grad_*]] \
            write_bus [list -from [registers bus_*]] \
            overlap_sram_pins [list -to [get_pins -of_objects [get_cells g_feeder*.u_macro] -filter "direction == input"]] \
            overlap_sram_read [list -from [get_cells g_feeder*.u_macro]] \
            feeders [list -to [registers g_feeder*]] \
            reorder_sram_pins [list -to [get_pins -of_objects [get_cells u_reorder.*.u_macro] -filter "direction == input"]] \
            reorder_sram_read [list -from [get_cells u_reorder.*.u_macro]] \
            reorder_and_collectors [list -to [registers u_reorder.*]] \
            scheduler [list -to [registers u_scheduler.*]] \
            lms_update [list -to [registers u_lms.*]] \
            splitter [list -to [registers u_splitter.*]] \
            sample_inputs [list -from [get_ports {smp_valid smp_data[*]}]] \
            sample_ready [list -to [get_ports smp_ready]] \
            decision_outputs [list -to [get_ports dec_*]] \
            reset_distribution [list -from [registers u_*_reset*]] \
            ring [list -to [registers {u_ring_station.* u_control_regs.*}]]
        # Crossings and reset pins carry a bound with no hold check.
        lappend setup_only \
            crossings_into_core [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
            crossings_into_ring [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
            reset_pins [list -from [get_ports {core_rst_n ring_rst_n}]]
        if {$view eq "flat"} {
            lappend classes \
                tile_loop [list -from [registers {u_survivor_select.path_metric* u_survivor_select.branch_row*}] \
                    -to [registers {u_survivor_select.path_metric* u_survivor_select.branch_row*}]] \
                tile_filter [list -to [registers u_whitening_filter.*]] \
                tile_gradient [list -to [registers u_lms_gradient.*]]
        }
    }
    default {
        error "path classes: unknown view $view"
    }
}
lappend classes all {}

# REPORT
# Each class gives its worst path, one per path group, so the worst of these
# is taken.
proc worst_end {selection side} {
    set worst ""
    foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}

set output [open $::env(OUTPUT) w]
puts $output "class\tside\tslack_ps\tfrom\tto"
set failed {}
foreach {name selection} [concat $classes $setup_only] {
    set sides [expr {[dict exists $setup_only $name] ? {max} : {max min}}]
    foreach side $sides {
        set end [worst_end $selection $side]
        if {$end eq ""} {
            lappend failed "$name $side"
            puts $output "$name\t$side\tnone\t-\t-"
            continue
        }
        puts $output [format "%s\t%s\t%.1f\t%s\t%s" $name $side [expr {[$end slack] * 1e12}] \
            [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    }
}
close $output
puts "path classes $view: [expr {[llength [concat $classes $setup_only]] / 2}] classes in $::env(OUTPUT)"
if {[llength $failed]} {
    puts "path classes: no path in [join $failed {, }]"
    exit 1
}
