source flow/common.tcl
source flow/chains.tcl
load_checkpoint cts
source [file join [file dirname [info script]] back_end.tcl]
read_clocked_constraints $::env(SDC_FUNC)
load_wire_rc
set_wire_rc -clock -layer M5

# The clock routes on M4 and above, where the tree's M5 estimate holds.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# tile routing view
# The global router blocks M7 over any macro that has an obstruction on M6, so it would send
# every wire around the tiles, although the tiles leave M7 to the top. For the route each tile
# takes a copy of its abstract without the M6 obstruction, with a copy of its timing model, and a
# routing obstruction of the top blocks M6 over the tile instead. The tiles get their own abstract back
# before the database is written. Repair after the route keeps the routing view, whose timing model is
# the tile's own.
# The obstruction starts 0.4 um inside the tile's edge, not at the inner edge of its 1 um band. The
# router's cells are 0.57 um wide, and a cell that the obstruction only partly covers keeps its M6, so
# with the obstruction at 1 um the guide brought wires down to M6 in the cell that straddles the band's
# inner edge, and the detailed router landed them on the tile's VSS strap ends 1.044 um inside the
# edge (28 markers on top_route_8). From 0.4 um inward no cell that keeps M6 reaches past the band.
# The router still stacks vias from M7 to M5 in a cell that has no M6 capacity, since a via uses none,
# so 7 nets kept M6 in a cell around a strap end. M7 is therefore blocked as well in a strip from 0.4 to
# 1.8 um inside the tile's east and west edges, so that no M7 wire ends above a strap end.
set block [ord::get_db_block]
set tile_lef [lsearch -inline -glob $::env(MACRO_LEFS) */mvr_tile.lef]
set file [open $tile_lef]
set abstract [read $file]
close $file
regsub -all {\mmvr_tile\M} $abstract mvr_tile_route abstract
regsub -all {\n    LAYER M6 ;\n(      RECT[^\n]*\n)+} $abstract "\n" abstract
set route_lef $build/mvr_tile_route.lef
set file [open $route_lef w]
puts -nonewline $file $abstract
close $file
read_lef $route_lef
# a timing model for each corner of the session
foreach corner [sta::scenes] {
  set libs $::env(MACRO_LIBS)
  if {[info exists ::env(MACRO_LIBS_$corner)]} { set libs $::env(MACRO_LIBS_$corner) }
  set tile_lib [lsearch -inline -glob $libs */mvr_tile_*.lib]
  set file [open $tile_lib]
  set model [read $file]
  close $file
  regsub {library \(mvr_tile_} $model {library (mvr_tile_route_} model
  regsub {cell \("mvr_tile"\)} $model {cell ("mvr_tile_route")} model
  set route_lib $build/mvr_tile_route_$corner.lib
  set file [open $route_lib w]
  puts -nonewline $file $model
  close $file
  if {[llength [sta::scenes]] > 1} {
    read_liberty -corner $corner $route_lib
  } else {
    read_liberty $route_lib
  }
}
set route_master [[ord::get_db] findMaster mvr_tile_route]
set tile_obstructions {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mvr_tile"} continue
  set box [$inst getBBox]
  set band [::mvr_top::dbu 0.4]
  lappend tile_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    [expr {[$box xMin] + $band}] [expr {[$box yMin] + $band}] [expr {[$box xMax] - $band}] [expr {[$box yMax] - $band}]]
  set strip [::mvr_top::dbu 1.8]
  foreach {x0 x1} [list [expr {[$box xMin] + $band}] [expr {[$box xMin] + $strip}] \
      [expr {[$box xMax] - $strip}] [expr {[$box xMax] - $band}]] {
    lappend tile_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
      $x0 [$box yMin] $x1 [$box yMax]]
  }
  if {![$inst swapMaster $route_master]} { error "global route: [$inst getName] takes no routing view" }
  lappend tiles $inst
}
if {[llength $tiles] != 16} { error "global route: found [llength $tiles] tiles, expected 16" }

# repair before the route
# A wire from a scan input port to its tile crosses half the die unbuffered: its 98 fF stay inside the
# port's slew and load limits, so electrical repair left it, and setup repair did not buffer it either
# (u_tile_v2_s3/scan_in[0] at -464.1 ps after top_cts_11's tree). Long wires are therefore repeated.
# Against the routed estimate the repair had not ended after 27 minutes on top_cts_13's database,
# and setup repair after it had made no report after 14 minutes on top_cts_15's: every change routes its
# nets again, and the router then works on the whole overflow each time. Against the placement estimate
# the electrical repair took 19 s on top_cts_12's database (603 buffers on 410 nets). Electrical, setup
# and hold repair therefore run against the placement estimate before the route, and the routed estimate
# is reported and left to the routed database's ECO stage and to sign-off.
set_max_fanout 32 [current_design]
estimate_parasitics -placement
refresh_port_budgets
# The tree stage's clock gate copies share the test enable net, which the case values hold constant,
# so that electrical repair saw no slew on it and left 928.5 ps at a copy's SE pin (top_signoff_1).
# The test inputs are therefore free during this repair.
# Routed wires that go round the tiles came out up to twice the estimate's slew (_59682_/A at 448.5 ps
# at SS, 44 pins over 320 ps, top_signoff_5), so this repair aims 30% under the limit.
set cases [release_test_ports]
repair_design -slew_margin 30 -cap_margin 10 -max_wire_length 200
restore_test_ports $cases
rebuild_series_chains repair_design
# Leaf wires of the tree grow when repair and legalization move registers after it: a gated leaf of
# u_dist.tri_clk reached 269 ps of slew at SS and 51 clock pins missed sign-off's 60 ps at TT
# (top_signoff_2). The tree's wires are repeated again here.
repair_clock_nets
legalize
estimate_parasitics -placement
refresh_port_budgets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
rebuild_series_chains repair_timing
repair_top_hold global_route
rebuild_series_chains repair_hold
legalize
check_placement -verbose

set report $build/reports/global_route_congestion.rpt
file delete -force $report
# Ten congestion iterations took 5 min 41 s on the placed top with the tiles' routing view and left an
# overflow of 1,043, against 2,214 after three. On the same flow and inputs, ten left none under
# top_groute_27 and 617 (499 on M5) under the next pass's tree, whose repair had differed slightly
# (105 register copies against 108), after 3 min 45 s, so the route may take thirty.
set iterations 30
if {[info exists ::env(CONGESTION_ITERATIONS)]} { set iterations $::env(CONGESTION_ITERATIONS) }
tee -variable route_log [list global_route -allow_congestion -congestion_iterations $iterations \
  -congestion_report_file $report -verbose]
estimate_parasitics -global_routing
refresh_port_budgets
report_stage global_route_initial

# repair against the route's estimate
# The repair above reads the placement estimate. Against the route's, slew missed on wires that go
# round the tiles (5 pins over 320 ps at SS at sign-off on top_route_7) and hold at FF read -23.0 ps
# (top_groute_27), of which -9.6 ps was left on the routed database, on a scan path from the
# distribution into view 1 with a register pass margin of 30 ps. With the route at or near no overflow,
# the few nets that this repair changes are routed again incrementally, so electrical and hold repair
# run once more here, the hold repair to HOLD_MARGIN with no setup slack taken below zero. The
# incremental route allows congestion as the route does, or it stops at any overflow left (GRT-0116).
# This repair aims 30% under the limit as well. With 10%, a routed net of 148 um between two BUFx16f
# repeaters reached 362.9 ps at SS at the far one (wire48888/A, top_signoff_8), where the driver's own
# slew was 10.4 ps at TT. Repeating every wire at 120 um instead doubled the repeaters (2,805 on 1,566
# nets), hold read -55.0 ps at FF on the route's estimate against -18.1, and its repair then put seven
# delay cells on one setup path (-58.0 ps, run top_groute_30).
set cases [release_test_ports]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
rebuild_series_chains routed_repair_design
legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/global_route_repair_design.rpt
restore_test_ports $cases
estimate_parasitics -global_routing
refresh_port_budgets
puts [format "global_route: after electrical repair on the route's estimate, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
unset_dont_use $cells
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
rebuild_series_chains routed_repair_hold
legalize
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/reports/global_route_repair_hold.rpt
apply_dont_use
check_placement -verbose
write_guides $build/global_route.guide
estimate_parasitics -global_routing
refresh_port_budgets
puts [format "global_route: after hold repair on the route's estimate, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# tiles back to their own abstract
set tile_master [[ord::get_db] findMaster mvr_tile]
foreach inst $tiles {
  $inst swapMaster $tile_master
}
foreach obstruction $tile_obstructions {
  odb::dbObstruction_destroy $obstruction
}

estimate_parasitics -global_routing
refresh_port_budgets
check_constraints
report_stage global_route
report_setup global_route
set path $build/reports/global_route_timing.rpt
source [file join [file dirname [info script]] report.tcl]

source [file join [file dirname [info script]] channel_report.tcl]

# The tile's abstract leaves M6 slivers of 72 and 96 nm between its obstruction and its supply pins,
# too narrow for a wire at the 72 nm spacing of a wide shape, yet the detailed router lands vias and
# wire ends in them from the open M4 and M5 edge band (u_tile_v1_s1 at x 250.9 um, top_signoff_5).
# The slivers are blocked at the top before the route.
source [file join [file dirname [info script]] tile_gaps.tcl]
block_narrow_gaps mvr_tile M6
block_tile_cuts mvr_tile V6 1.0
check_series_chains global_route

write_db $build/global_route.odb
