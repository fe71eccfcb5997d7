# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in functional mode, which leaves the clock gates to their functional enables.
set_case_analysis 0 [get_ports test_mode]

# port electrical environment
# Every input is driven by a top repeater. An output drives about 30 um of top wire and one repeater.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# port budgets
# The tile keeps 200 ps of each cycle on its side of every port, counted from its mean clock arrival,
# and leaves 770 ps to the top: the sender's 200 ps plus 570 ps of top wire into an input, and the
# same 570 ps plus the receiver's 200 ps out of an output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 770 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 770 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
