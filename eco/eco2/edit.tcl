set_thread_count $::env(THREADS)
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
file mkdir $results $reports

# BASE B'S ROUTED TOP
read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]
source $::env(ECO_PATCH)

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Tie nets are dont_touch, and a pin cannot leave one that is; the flag is
# cleared around the edit and set again.
proc rewire {iterm net} {
    set old [$iterm getNet]
    set held 0
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
}

# SPARES
set used {}
foreach use $eco_uses {
    lassign $use name master pins
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "ECO: $name is a [[$inst getMaster] getName], the patch expects $master"
    }
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $name has no pin $pin"
        }
        rewire $iterm [find_or_create_net $net_name]
    }
    $inst setDoNotTouch 1
    lappend used $name
}

# REGISTERS
foreach move $eco_moves {
    lassign $move register pin net_name old
    set iterm [[find_inst $register] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} {
        error "ECO: $register/$pin is on [[$iterm getNet] getName], the patch expects $old"
    }
    rewire $iterm [find_or_create_net $net_name]
}

# CHANGED NETS
# Every net that gained or lost a pin loses its wires, and only these nets
# are routed again.
set names [open $results/eco_nets.txt w]
foreach name $eco_touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        error "ECO: $name is a [$net getSigType] net"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $names $name
}
close $names

set report [open $reports/eco2_edit.txt w]
puts $report "spares used: [llength $used]"
foreach name [lsort $used] {
    puts $report "  $name"
}
puts $report "register pins moved: [llength $eco_moves]"
puts $report "nets to route: [llength $eco_touched]"
close $report

write_def $results/patched.def
