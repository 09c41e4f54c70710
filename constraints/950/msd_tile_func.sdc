# CORE CLOCK
create_clock -name core_clk -period 1052 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SCAN
# Functional mode holds the scan enable low, so the clock gates follow their
# enables and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the tile's registers. Inputs get
# 626 ps outside the tile and outputs 676 ps. The time inside the tile is that
# of the 850 MHz grade, and the top gives up the 124 ps of the shorter period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [delete_from_list [all_inputs] [get_ports {core_clk scan_en}]]

set_input_delay {*}$outside -max 626 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 676 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
