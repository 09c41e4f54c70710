set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net $scan_enable_port"
}

set swapped 0
set loop_swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        continue
    }
    set in_loop [string match "$loop_prefix*" $name]
    if {$in_loop} {
        set flavor $loop_cell_vt
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan swap: no scan flop SDFHx${drive}_ASAP7_75t_$flavor for $name"
    }

    # The scan flop has two pins more than the plain one, which a master swap
    # refuses, so it is made anew under the same name. SI stays open until the
    # chain is stitched after the first placement.
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "$name.plain"
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    incr swapped
    incr loop_swapped $in_loop
}

puts "scan swap: $swapped flops, $loop_swapped of them in the loop as $loop_cell_vt"
if {$swapped == 0} {
    error "scan swap: no flop found"
}
