source flow/common.tcl
source flow/vt_swap.tcl
source flow/stages.tcl
load_checkpoint detail_route
read_clocked_constraints $::env(SDC_FUNC)
load_wire_rc

# The routed wires' parasitics come from the detailed route stage's extraction. Extracting again here
# would drop the router's patches from the database that this stage may write.
proc read_routed_parasitics {} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::build/detail_route.spef
  }
  refresh_port_budgets
}
read_routed_parasitics

# worst setup, and worst hold in both modes
proc routed_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set cases [release_test_ports]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  restore_test_ports $cases
  set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  return [list $setup $hold]
}

# what is left after detailed routing
set markers [count_markers $build/reports/detail_route_drc.rpt]
lassign [routed_slacks] setup hold
set routed_hold $hold
puts [format "eco: setup %.1f ps, hold %.1f ps, %d router markers" $setup $hold $markers]

set repaired 0
set footprints [cell_footprints]
set swapped 0

# setup by threshold-voltage swaps
# repair_timing -sequence vt_swap crashes on the routed database (signal 11 in the global router's
# callback for swapMaster), so the cells on the worst paths are swapped by script. A level that sets
# ECO_DELAY_CELL_SWAPS lets hold repair's delay cells on those paths change flavour too, under the same
# hold guard.
set delay_cells [expr {[info exists ::env(ECO_DELAY_CELL_SWAPS)] && $::env(ECO_DELAY_CELL_SWAPS)}]
set rounds 0
while {$setup < $::env(SETUP_MARGIN) && $rounds < 20} {
  set hold_slacks [output_hold_slacks]
  set paths [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) -group_path_count 100]
  set count [swap_path_cells $paths $hold_slacks $::env(HOLD_MARGIN) $delay_cells]
  if {!$count} break
  incr swapped $count
  incr rounds
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco: setup round %d, %d cells swapped, setup %.1f ps" $rounds $count $setup]
}

# slew by threshold-voltage swaps
# The driver of a pin over its slew limit goes to its next faster flavour, whose stronger drive sharpens
# the edge, under the same hold guard.
set slew_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers [slew_drivers]
  if {![dict size $drivers]} break
  set count [swap_drivers $drivers [output_hold_slacks] $::env(HOLD_MARGIN) $delay_cells]
  if {!$count} break
  incr slew_swaps $count
  incr swapped $count
  puts "eco: slew round $round, $count drivers swapped"
}
set left [dict size [slew_drivers]]
if {$slew_swaps || $left} {
  puts "eco: $slew_swaps drivers swapped for slew, $left drivers still over the limit"
}

# stage balance by threshold-voltage swaps, in the tile, whose pipeline stages the balance target names
# Stages are timed as the stage balance check times them, with ideal clocks and placement parasitics.
if {$level eq "mvr_tile"} {
  # Hold slacks come from the routed timing before these rounds, and a lagging stage is raised to 5 ps
  # inside the spread limit. A swap drops the estimated parasitics of the cell's nets, so they are
  # estimated again after each round.
  set hold_slacks [output_hold_slacks]
  unset_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set stages [stage_endpoints]
  set rows [stage_slacks $stages]
  report_stage_slacks $rows
  set launch [all_registers -edge_triggered -clock_pins]
  for {set round 1} {$round <= 20} {incr round} {
    set fastest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
    set floor [expr {$fastest - $stage_spread_limit + 5}]
    set count 0
    foreach row $rows {
      lassign $row group slack
      if {$slack >= $floor} continue
      set paths [find_timing_paths -from $launch -to [dict get $stages $group] -path_delay max \
        -slack_max $floor -group_path_count 20]
      incr count [swap_path_cells $paths $hold_slacks $::env(HOLD_MARGIN)]
    }
    if {!$count} break
    incr swapped $count
    estimate_parasitics -placement
    set rows [stage_slacks $stages]
    puts "eco: stage round $round, $count cells swapped"
  }
  report_stage_slacks $rows
}

# routed timing again
set_propagated_clock [all_clocks]
read_routed_parasitics
lassign [routed_slacks] setup hold
puts [format "eco: %d cells swapped to a faster threshold voltage, setup %.1f ps, hold %.1f ps" \
  $swapped $setup $hold]

# hold by threshold-voltage swaps, to a slower flavour
# The target and the margin may be overridden for trials on a scratch copy, so make neither passes them
# nor counts them in the stage's stamp.
set hold_target 0
if {[info exists ::env(HOLD_SWAP_TARGET)]} {
  set hold_target $::env(HOLD_SWAP_TARGET)
}
# A swap from LVT to RVT at SS adds 7 to 8 ps to the tile's hold buffers and up to 27 ps to a scan
# flip-flop's clock-to-output delay (SDFHx1 at 3 fF), so a cell is slowed only where its outputs keep
# 40 ps of setup slack, which also leaves them above the tile's worst setup slack.
set setup_floor 40
if {[info exists ::env(HOLD_SWAP_SETUP_MARGIN)]} {
  set setup_floor $::env(HOLD_SWAP_SETUP_MARGIN)
}
set setup_before $setup
set hold_before $hold
set slowed 0
set rounds 0
while {$hold < $hold_target && $rounds < 20} {
  set drivers [hold_path_drivers $hold_target]
  set count [slow_path_cells $drivers $setup_floor]
  if {!$count} break
  incr slowed $count
  incr rounds

  # After swaps between reads of pin slacks, the worst slack that the search keeps read -777.2 ps where
  # every path read +11.3 ps on a scratch copy of the tile, so the design is timed again in full.
  sta::find_timing_cmd 1
  lassign [routed_slacks] setup hold
  puts [format "eco: hold round %d, %d cells swapped, setup %.1f ps, hold %.1f ps" $rounds $count $setup $hold]
}
puts [format "eco: %d cells swapped to a slower threshold voltage in %d rounds, setup %.1f ps from %.1f ps,\
  hold %.1f ps from %.1f ps" $slowed $rounds $setup $setup_before $hold $hold_before]

# guard, with 1 ps of setup for the slowed cells' changed input loads
if {$setup < $setup_before - 1.0 || $hold < $hold_before} {
  error [format "eco: the swaps for hold took setup from %.1f ps to %.1f ps and hold from %.1f ps to %.1f ps" \
    $setup_before $setup $hold_before $hold]
}

check_footprints $footprints
if {$hold < min(0, $routed_hold)} {
  error [format "eco: the threshold-voltage swaps broke hold (%.1f ps)" $hold]
}

# A route that left more markers than a patch can mend needs a new detailed route, so the database
# then passes through unchanged.
if {$markers > $::env(ECO_MAX_MARKERS)} {
  puts "eco: $markers router markers, more than $::env(ECO_MAX_MARKERS), so no repair is made"
} elseif {$setup < 0 || $hold < 0 || $markers > 0} {
  set repaired 1
  # cells and places before the repair
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }

  global_route -start_incremental
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100
  }
  if {$hold < 0} {
    repair_hold
  }
  detailed_placement

  # Every net on a new, resized or moved cell loses its wires, so that the router connects it again.
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "eco: [dict size $touched] nets routed again"

  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -save_guide_updates -verbose 1
  puts "eco: [count_markers $build/reports/eco_drc.rpt] router markers after the repair"
  check_placement -verbose
}

# instances named like a net
# Yosys reads a netlist in which a cell and a net share a name as an error, and OpenSTA reads a node of
# such a net's parasitics (name:index) as a pin of the cell. The top's own buffer trees, clock tree and
# clock gate copies named cells after their nets, so those cells take the suffix _cell.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  if {[$block findInst ${name}_cell] ne "NULL" || [$block findNet ${name}_cell] ne "NULL"} {
    error "eco: ${name}_cell is taken"
  }
  if {![$inst rename ${name}_cell]} {
    error "eco: cell $name could not be renamed"
  }
  incr renamed
}
puts "eco: $renamed cells named like a net renamed"

if {$repaired || $swapped || $slowed || $renamed} {
  write_db $build/eco.odb
} else {
  # The copy keeps the routed database's date, which is older than the stage's stamp, so make would run
  # the stage again on every call: the copy is dated now.
  file copy -force $build/detail_route.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
}
