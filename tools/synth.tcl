set top $::env(DESIGN_TOP)
set results $::env(RESULT_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF).
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE)
set_tie_cells -high $::env(TIE_HIGH) -low $::env(TIE_LOW) -per_port

# SOURCES
read_rtl -top $top -no_guesses {*}$::env(RTL_FILES)

# Registers keep their RTL names and bits, so that the sign-off RTL check can
# pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs $::env(RESET_INPUTS)

# Kept modules give their cells a name prefix, by which the floorplan finds them.
foreach module $::env(KEEP_MODULES) {
    set_keep_hierarchy $module
}

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)
flow_source $::env(RC_SCRIPT)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages

# REPORTS
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv

write_netlist -flat -paths $results/synth.v
