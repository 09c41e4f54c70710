source tools/layout_hooks.tcl

source $::env(FLOW_DIR)/settings.tcl

# DATABASE
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)

# PARASITICS
# A routed database is timed with sign-off's parasitics where they exist, else
# with its own extraction. Before routing the wires are estimated from
# placement, and before the tree the clocks are ideal.
set propagated $::env(PROPAGATED)
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$propagated} {
    set_propagated_clock [all_clocks]
}
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted from $::env(SPEF_FILE)"
} elseif {$::env(EXTRACTION_RULES) ne ""} {
    source $::env(RC_SCRIPT)
    extract_for_timing $::env(EXTRACTION_RULES)
    set parasitics "extracted from the routed layout"
} else {
    source $::env(RC_SCRIPT)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# LOOP REGISTERS
set registers [get_cells -filter "is_sequential == true" $loop_prefix*]
set data_pins [get_pins -of_objects $registers -filter "direction == input && name == D"]
if {[llength $registers] == 0 || [llength $data_pins] != [llength $registers]} {
    error "loop timing: [llength $registers] loop registers with [llength $data_pins] data pins"
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc path_facts {ends} {
    if {[llength $ends] == 0} {
        return {"found": false}
    }
    set end [lindex $ends 0]
    format {{"found": true, "slack_ps": %.2f, "from": %s, "to": %s, "capture_ps": %.2f, "path_delay": %d}} \
        [expr {[$end slack] * 1e12}] [json_string [get_full_name [$end startpoint]]] [json_string [get_full_name [$end pin]]] \
        [expr {[$end target_clk_time] * 1e12}] [$end is_path_delay]
}

# WORST PATHS
set loop [path_facts [find_timing_paths -from $registers -to $data_pins -path_delay max -group_path_count 1]]
set into [path_facts [find_timing_paths -to $data_pins -path_delay max -group_path_count 1]]
set out_of [path_facts [find_timing_paths -from $registers -path_delay max -group_path_count 1]]

# EVERY LOOP ENDPOINT
# Each register of the loop must end a plain setup check of one period. An
# exception that reaches it shows as a missing check, a path delay or a later
# capture edge.
set ends [find_timing_paths -to $data_pins -path_delay max -group_path_count [llength $data_pins] -endpoint_path_count 1 -unconstrained]
set checked 0
set odd {}
foreach end $ends {
    set single [expr {[$end is_check] && ![$end is_path_delay] && ![$end is_unconstrained]}]
    set capture [expr {$single ? [$end target_clk_time] * 1e12 : 0}]
    if {$single && abs($capture - [[$end target_clk] period] * 1e12) < 0.01} {
        incr checked
    } else {
        lappend odd [get_full_name [$end pin]]
    }
}

set output [open $::env(OUTPUT) w]
puts $output "\{"
puts $output "  \"def\": [json_string $::env(DEF_FILE)],"
puts $output "  \"parasitics\": [json_string $parasitics],"
puts $output "  \"propagated\": $propagated,"
puts $output "  \"registers\": [llength $registers],"
puts $output "  \"endpoints\": [llength $ends],"
puts $output "  \"single_cycle_endpoints\": $checked,"
puts $output "  \"other_endpoints\": \[[join [lmap pin [lrange $odd 0 9] { json_string $pin }] {, }]\],"
puts $output "  \"loop\": $loop,"
puts $output "  \"into_loop\": $into,"
puts $output "  \"out_of_loop\": $out_of"
puts $output "\}"
close $output
puts "loop timing: [llength $registers] registers, $checked of [llength $ends] endpoints on single-cycle checks, parasitics $parasitics"
