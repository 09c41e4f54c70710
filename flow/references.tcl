source $::env(FLOW_DIR)/settings.tcl
set results $::env(RESULT_DIR)
set scene $::env(MODE)_$::env(CORNER)
set_thread_count $::env(THREADS)

# DATABASE
# One corner alone, as sign-off times it, on the built tree.
read_db $results/cts.odb
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RESOLVED CONSTRAINTS
# The constraints are read again once the clock nets have their wires, so that
# the reference register of each port budget is the one nearest this corner's
# mean clock arrival.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
file mkdir $results/references
write_sdc $results/references/$scene.sdc
