set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM models have one Liberty view for every corner, so they take 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# meshlet input
set mesh_inputs [get_ports {mesh_valid mesh_first mesh_last mesh_vertex* mesh_triangle* mesh_rect*}]
set_input_delay {*}$core_outside -max 450 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 450 [get_ports mesh_ready]
set_output_delay {*}$core_outside -min 0 [get_ports mesh_ready]

# view ports
set view_outputs [get_ports {view*_valid view*_kind view*_count* view*_first view*_last view*_meshlet* view*_data*}]
set_input_delay {*}$core_outside -max 400 [get_ports view*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports view*_ready]
set_output_delay {*}$core_outside -max 400 $view_outputs
set_output_delay {*}$core_outside -min 0 $view_outputs

# register ring, half the ring period
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# core reset, test and scan ports; chain 16 is the ring chain
set core_misc_inputs [get_ports {core_rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 450 $core_misc_inputs
set_input_delay {*}$core_outside -min 0 $core_misc_inputs
set_output_delay {*}$core_outside -max 450 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 450 [get_ports {scan_in[16]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_outside -max 450 [get_ports {scan_out[16]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[16]}]

# clock domain crossings
# The commit acknowledge crosses to the ring through a two-flop synchronizer, and the status number it
# qualifies is held until the toggle has crossed, so the crossing is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The commit request crosses to the core through a two-flop synchronizer, and the staging set is frozen
# until the copy is acknowledged, so the crossing is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# ring_rst_n also resets the core side of the crossing, through a core_clk synchronizer. The pin is held
# low for at least 8 ring cycles, so its path there is bounded to one ring period, not one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
# core_rst_n also resets the ring side of the crossing, through a ring_clk synchronizer, and is bounded like
# the commit crossing to one core period. Its input delay counts from the mean clock arrival at the core
# registers, which -ignore_clock_latency does not take off, so the bound is counted from that arrival too.
# Without it the pin's 550 ps to the synchronizer would shrink by every ps of core_clk latency.
set core_latency [mean_clock_arrival core_clk [lindex [sta::scenes] 0]]
set_max_delay [expr {1000 + $core_latency}] -ignore_clock_latency -from [get_ports core_rst_n] \
  -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
