source flow/common.tcl
# the placed checkpoint, or another one named in CHECKPOINT
set checkpoint place
if {[info exists ::env(CHECKPOINT)]} { set checkpoint $::env(CHECKPOINT) }
load_checkpoint $checkpoint
read_constraints $::env(SDC_FUNC)
load_wire_rc

set report $build/reports/global_route_congestion.rpt
file delete -force $report
# With 30 congestion iterations the router had not finished after 40 minutes on the first placement,
# so three are run by default and the overflow is read as a comparison between placements.
set iterations 3
if {[info exists ::env(CONGESTION_ITERATIONS)]} { set iterations $::env(CONGESTION_ITERATIONS) }
tee -variable route_log [list global_route -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $report -verbose]
write_guides $build/global_route.guide

estimate_parasitics -global_routing
report_setup global_route

source [file join [file dirname [info script]] channel_report.tcl]
write_db $build/global_route.odb
