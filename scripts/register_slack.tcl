# DATABASE
read_db $::env(ODB_FILE)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# SLACK AT THE DATA PINS
set output [open $::env(OUTPUT) w]
set count 0
foreach pattern $::env(PATTERNS) {
    foreach pin [get_pins -quiet $pattern/D] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            error "register slack: $pin has no setup slack"
        }
        puts $output "[get_full_name [get_cells -of_objects $pin]] [format %.2f $slack]"
        incr count
    }
}
close $output
if {$count == 0} {
    error "register slack: no data pin matches $::env(PATTERNS)"
}
puts "register slack: $count data pins"
