source flow/common.tcl
source flow/chains.tcl
load_checkpoint cts
read_clocked_constraints $::env(SDC_FUNC)
load_wire_rc
set_wire_rc -clock -layer M5

# The clock routes on M4 and above, where the tree's M5 estimate holds.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# M2 and M3 are held back further than the layers above, because pin access and the M2 rails use much
# of them. With one setting for all layers the tile's routes filled M2 and M3 to half and left M4 to M6
# nearly empty, and detailed routing then spent hours on M2 end-of-line markers.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.2

global_route -congestion_iterations 30 -congestion_report_file $build/reports/global_route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
refresh_port_budgets
report_stage global_route_initial

# repair against the routed estimate
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
rebuild_series_chains repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_repair_design.rpt

estimate_parasitics -global_routing
refresh_port_budgets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
rebuild_series_chains repair_timing
repair_hold
rebuild_series_chains repair_hold
repair_setup_after_hold
rebuild_series_chains repair_setup_after_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/global_route_repair_timing.rpt
check_placement -verbose

# antennas
tee -variable antenna_log [list check_antennas -report_file $build/reports/global_route_antenna.rpt]
if {[regexp {Found (\d+) net violations} $antenna_log -> count] && $count > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $build/reports/global_route_antenna.rpt
}

estimate_parasitics -global_routing
refresh_port_budgets
check_constraints
report_stage global_route
check_series_chains global_route

write_db $build/global_route.odb
