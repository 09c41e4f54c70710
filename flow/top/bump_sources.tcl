# BUMP SOURCES
# Sign-off feeds each supply net at points on the M9 straps under its bump
# pads: three points along every strap of the net that a pad covers. A pad
# counts only where all of it lies over the outline.
proc pad_inside {x y} {
    global die_width die_height notch_x notch_y bump_pad
    set half [expr {$bump_pad / 2}]
    set inside_box [expr {$x - $half >= 0 && $y - $half >= 0 && $x + $half <= $die_width && $y + $half <= $die_height}]
    set clear_of_notch [expr {$x + $half <= $notch_x || $y + $half <= $notch_y}]
    expr {$inside_box && $clear_of_notch}
}

set sources {}
set pad_counts {}
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [ord::dbu_to_microns [$wire xMin]] [ord::dbu_to_microns [$wire xMax]] \
                    [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
            }
        }
    }
    lassign [expr {$net eq "VDD" ? $bump_offset_vdd : $bump_offset_vss}] start_x start_y
    set points {}
    set pads 0
    for {set x $start_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $start_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {![pad_inside $x $y]} continue
            incr pads
            set covered 0
            foreach strap $straps {
                lassign $strap left right bottom top
                if {$left < $x - $bump_pad / 2 || $right > $x + $bump_pad / 2} continue
                foreach step {-6 0 6} {
                    set point_y [expr {$y + $step}]
                    if {$point_y > $bottom && $point_y < $top} {
                        lappend points [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
                        set covered 1
                    }
                }
            }
            if {!$covered} {
                error "the $net pad at ($x, $y) covers no M9 strap of its net"
            }
        }
    }
    dict set sources $net $points
    lappend pad_counts "$pads $net pads, [llength $points] points"
}

set file [open $results/power_sources.toml w]
puts $file "# \[power\] sources of msd_top: [join $pad_counts {; }]"
dict for {net points} $sources {
    puts $file "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $file
puts "bump sources: [join $pad_counts {; }]"
