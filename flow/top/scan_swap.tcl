# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, with its scan
# enable on scan_en. The kit's scan flop has extra pins, so each flop is
# replaced by a new instance of the same name rather than swapped in place.
# The reset synchronizers take the raw pins as data and stay plain flops.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set plain_pattern "^([join $plain_flop_modules |])\\."
set kept {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[regexp $plain_pattern $name]} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped, [llength $kept] plain flops kept in the reset synchronizers"
if {[llength $kept] != 2 * [llength $plain_flop_modules]} {
    error "expected two plain flops in each of $plain_flop_modules, found $kept"
}

set plain [lmap inst [$block getInsts] {
    if {![regexp {^DFF} [[$inst getMaster] getName]] || [$inst getName] in $kept} continue
    $inst getName
}]
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}
