source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULT_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# DATABASE
read_db $results/place.odb
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_sdc $::env(SDC_FILE)
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# VIEWS
# The timing view is written from the placed database with an ideal clock, so
# its clock latency is zero until a view of the routed tile replaces it.
write_timing_model -library_name ${top}_$corner -cell_name $top $results/abstract/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $results/abstract/$top.lef
}
