set mode $::env(MODE)
set corner $::env(CORNER)

# INPUTS
foreach name {NETLIST SPEF SDC_FILE} {
    if {![file readable $::env($name)]} {
        error "level clocks: no $name at $::env($name)"
    }
}

# NETLIST
# A block of this level is a macro with its Liberty view, as sign-off times it.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# FIGURES
source [file join [file dirname [info script]] port_clocks.tcl]
level_clock_figures $::env(CLOCK_DIR)/$::env(LEVEL)_${mode}_$corner $::env(LEVEL) $mode $corner
