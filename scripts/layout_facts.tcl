read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    global units
    format %.4f [expr {double($value) / $units}]
}

proc box_list {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# CELLS
# Taps, fill and decap are left out of the counts, as sign-off leaves them out
# of its placed cells. Blocks are counted apart, and so are the spare gates,
# spare flops and tie cells of the spare clusters (spare_*), so that the cell
# figures count the design alone.
set physical {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set slvt_cells 0
set cell_area 0.0
set spare_cells 0
set spare_flops 0
set spare_ties 0
set spare_slvt_cells 0
set spare_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [list [$inst getName] [$master getName] [box_list [$inst getBBox]]]
        continue
    }
    if {[$master getType] in $physical || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    if {[regexp {^spare_[0-9]+_} [$inst getName]]} {
        incr spare_cells
        if {[string match *_tie [$inst getName]]} {
            incr spare_ties
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
            incr spare_flops
        }
        if {[string match *_SL [$master getName]]} {
            incr spare_slvt_cells
        }
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
if {$cells == 0} {
    error "layout facts: no standard cell in $::env(DEF_FILE)"
}

# OUTLINE AND REGIONS
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set regions {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { box_list $box }]
    lappend regions [list [$region getName] $boxes]
}

# OUTPUT
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set output [open $::env(OUTPUT) w]
puts $output "\{"
puts $output "  \"def\": [json_string $::env(DEF_FILE)],"
puts $output "  \"cells\": $cells,"
puts $output "  \"slvt_cells\": $slvt_cells,"
puts $output "  \"cell_area_um2\": [format %.3f $cell_area],"
puts $output "  \"spare_cells\": $spare_cells,"
puts $output "  \"spare_flops\": $spare_flops,"
puts $output "  \"spare_tie_cells\": $spare_ties,"
puts $output "  \"spare_slvt_cells\": $spare_slvt_cells,"
puts $output "  \"spare_cell_area_um2\": [format %.3f $spare_area],"
puts $output "  \"core_area_um2\": [format %.3f $core_area],"
puts $output "  \"die\": \[[join [box_list [$block getDieArea]] {, }]\],"
set entries [lmap macro $macros {
    lassign $macro name master box
    format {{"name": %s, "master": %s, "box": [%s]}} [json_string $name] [json_string $master] [join $box {, }]
}]
puts $output "  \"macros\": \[\n    [join $entries ",\n    "]\n  \],"
set entries [lmap region $regions {
    lassign $region name boxes
    format {{"name": %s, "boxes": [%s]}} [json_string $name] [join [lmap box $boxes { format {[%s]} [join $box {, }] }] {, }]
}]
puts $output "  \"regions\": \[\n    [join $entries ",\n    "]\n  \]"
puts $output "\}"
close $output
puts "layout facts: $cells cells, $slvt_cells SLVT, $spare_cells spare cells apart, [llength $macros] macros, [llength $regions] regions in $::env(DEF_FILE)"
