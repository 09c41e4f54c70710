set block [ord::get_db_block]

# CHAIN ORDER
# The flops are taken in horizontal bands, west to east in even bands and east
# to west in odd ones. With an even number of bands the chain starts and ends
# on the west edge, where the scan pins are.
set die [$block getDieArea]
set band_height [expr {double([$die yMax] - [$die yMin]) / $scan_bands}]
set ranked {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set band [expr {min($scan_bands - 1, int(($y - [$die yMin]) / $band_height))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend ranked [list $band $key $inst]
}
set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
if {![llength $chain]} {
    error "scan stitch: no scan flop found"
}

# STITCH
# Each flop's QN feeds the next flop's SI. The kit's scan flops store the
# complement of SI, so the chain inverts at every stage.
set scan_in [[$block findBTerm $scan_in_port] getNet]
set previous $scan_in
foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName].scan"]
        $output connect $previous
    }
}

# SCAN OUTPUT
# The RTL ties the scan output low. The tie cell goes, and the port moves to
# the last flop's output, where the port buffers are added later.
set scan_out [$block findBTerm $scan_out_port]
set tied [$scan_out getNet]
foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
        if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $driver
    }
}
$scan_out connect $previous
odb::dbNet_destroy $tied

puts "scan stitch: one chain of [llength $chain] flops"
