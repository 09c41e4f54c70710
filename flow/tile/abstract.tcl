source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULT_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# DATABASE
# The views come from the final layout and its extracted parasitics, with the
# clock propagated through the built tree.
read_db $results/final.odb
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# VIEWS
write_timing_model -library_name ${top}_$corner -cell_name $top $results/abstract/${top}_$corner.lib
# The LEF keeps the exact shapes within a micron of the edge and closes the
# rest. With the shapes grown to merge, as by default, the tile's own wire
# behind each cfg_t0[7] pin stood 24 nm from the pin in the view, and the
# top's router left a spacing fault there at every tile. With exact shapes,
# the wire that leaves each pin stub overlaps it as an obstruction, and the
# top's sign-off read it as another net at the pin's line end (346 markers in
# one strip), so pin_view.py joins that wire to its pin. The view has no via
# cuts, and the top's GDS broke the V4 spacing where the top dropped a via on
# a pin stub beside the tile's own, so pin_view.py adds the tile's cuts in the
# band from its routed DEF.
set edge_band 1.0
if {$corner eq "slow"} {
    write_abstract_lef -bloat_factor 0 -edge_detail $edge_band $results/abstract/${top}_raw.lef
    puts [exec python3 scripts/pin_view.py --band $edge_band --def $results/final.def --tech-lef $::env(TECH_LEF) \
        $results/abstract/${top}_raw.lef $results/abstract/$top.lef]
}
