source flow/common.tcl
load_checkpoint detail_route
read_clocked_constraints $::env(SDC_FUNC)
load_wire_rc

# The routed wires' parasitics come from the detailed route stage's extraction. Extracting again here
# would drop the router's patches from the database that this stage may write.
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/detail_route.spef
}
refresh_port_budgets

# what is left after detailed routing
set markers [count_markers $build/reports/detail_route_drc.rpt]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set cases [release_test_ports]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
restore_test_ports $cases
set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d router markers" $setup $hold $markers]

set repaired 0

# Setup misses are taken first by threshold-voltage swaps alone, which keep every cell's footprint, place
# and pins, so that the routed wires stand as they are and no net is routed again. The swap is checked:
# a cell that changed its width or place, or a pin that changed its net, stops the stage.
proc connections {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set found [$inst getName] [list [$master getWidth] [$master getHeight] {*}[$inst getOrigin] $pins]
  }
  return $found
}

set swapped 0
if {$setup < 0} {
  set before [connections]
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  repair_timing -setup -sequence vt_swap -setup_margin 0 -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp
  set after [connections]
  if {[dict size $before] != [dict size $after]} {
    error "eco: the threshold-voltage swap added or removed cells"
  }
  dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
      error "eco: the threshold-voltage swap changed the footprint, place or pins of $name"
    }
    if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne [dict get $masters $name]} { incr swapped }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set cases [release_test_ports]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  restore_test_ports $cases
  set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
  puts [format "eco: %d cells swapped to a faster threshold voltage, setup %.1f ps, hold %.1f ps" \
    $swapped $setup $hold]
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

if {$repaired || $swapped} {
  write_db $build/eco.odb
} else {
  file copy -force $build/detail_route.odb $build/eco.odb
}
