# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, and functional mode holds it low.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports dec_*]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# CORE DOMAIN PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_inputs {smp_valid smp_data[*]}
set core_outputs {smp_ready dec_*}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING DOMAIN PORTS
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* ring_id[*] scan_in[16]}]
set ring_outputs [get_ports {ring_out_* scan_out[16]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# CLOCK DOMAIN CROSSINGS
# The functional crossings stay in place while the chains shift, so they keep
# the bound of functional mode, and hold across the clocks has no meaning.
# Each bound names only the registers of the receiving clock, so that no
# exception covers a path inside one clock, the scan path into a first stage
# included.
set core_receivers [get_cells {*u_config_req_sync.stage* *u_status_ack_sync.stage* *config_core*}]
set ring_receivers [get_cells {*u_config_ack_sync.stage* *u_status_req_sync.stage* *report_ring*}]
set_max_delay 1052 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_receivers
set_false_path -hold -from [get_clocks ring_clk] -to $core_receivers ;# asynchronous
set_max_delay 1052 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_receivers ;# as above
set_false_path -hold -from [get_clocks core_clk] -to $ring_receivers ;# asynchronous

# RESETS
# Both reset pins are asynchronous and enter only the first stages of the
# reset synchronizers, in both domains. One core period bounds the wire.
set core_reset_stages [get_cells {*u_core_reset.stage_n* *u_core_reset_ring.stage_n*}]
set ring_reset_stages [get_cells {*u_ring_reset.stage_n* *u_ring_reset_core.stage_n*}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1052 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stages
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stages ;# asynchronous pin
set_max_delay 1052 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_stages ;# as above
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_stages ;# asynchronous pin
