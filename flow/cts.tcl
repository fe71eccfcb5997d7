source flow/common.tcl
source flow/chains.tcl
load_checkpoint scan
read_constraints $::env(SDC_FUNC)
load_wire_rc

# The platform's clock wire estimate (51 ohm/um) is far above the M4 to M6 wires that the tree is
# routed on, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

# clock tree
# Gated registers get their own subtrees below their clock gates, which the builder balances against
# the free registers.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# registers on a branch net
# The builder can hang a register that lies near a branch point on the branch net itself, one buffer
# level above the leaves: the input valid register u_vertex.s0_valid sat on a net beside 14 leaf buffers,
# 50.6 ps ahead of the mean arrival, and failed sign-off's port skew (run tile_signoff_6). Each flip-flop
# on a net that also drives a buffer of the tree moves to the nearest leaf net of the same tree, one
# that drives flip-flops and no buffer.
proc tree_buffer {inst} { return [string match clkbuf_* [$inst getName]] }
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
# the net at the head of a net's tree, above its buffers
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![tree_buffer $driver]} { return $net }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $net }
    set net [$input getNet]
  }
}
set leaves {}
set stray {}
foreach net [[ord::get_db_block] getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![tree_buffer $driver]} continue
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      incr buffers
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {$buffers} {
    lappend stray {*}$flops
  } elseif {[llength $flops]} {
    lassign [$driver getLocation] x y
    lappend leaves [list $net $x $y [tree_root $net]]
  }
}
# the nearest leaf net of a tree to an instance, and its buffer's distance
proc nearest_leaf {leaves root inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y leaf_root
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}
foreach iterm $stray {
  lassign [nearest_leaf $leaves [tree_root [$iterm getNet]] [$iterm getInst]] best best_distance
  if {$best eq ""} { error "cts: no leaf net for [[$iterm getInst] getName]" }
  puts [format "cts: %s moved from %s to %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getNet] getName] [$best getName] [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  $iterm disconnect
  $iterm connect $best
}
puts "cts: [llength $stray] flip-flops moved from branch nets to leaf nets"
detailed_placement

# scan chains in leaf order
source flow/scan_order.tcl
scan_order $build/scan_chains.txt

# port budgets from the built tree
read_clocked_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
refresh_port_budgets
report_stage cts_tree

# register cloning on the tree's timing
# A copy keeps its original's clock, scan input and enable nets, so it holds the same value in every mode
# and the chains stay as they are. The tile is 70 um wide, so a copy is made for critical loads 10 um
# or more away, not the top's 30 um. Nearer than that a copy takes under 2 fF of wire off its original,
# about what its own pins add to the input, scan and clock nets.
source flow/clone.tcl
set clones [clone_registers $::env(SETUP_MARGIN) 100 10 500]

# A copy stands at the middle of its critical loads, away from its original's leaf, so its clock pin
# moves to the nearest leaf net of the same tree.
set moved 0
set farthest 0
foreach clone $clones {
  set clock [$clone findITerm CLK]
  lassign [nearest_leaf $leaves [tree_root [$clock getNet]] $clone] best best_distance
  if {$best eq ""} continue
  set farthest [expr {max($farthest, $best_distance)}]
  if {$best ne [$clock getNet]} {
    $clock disconnect
    $clock connect $best
    incr moved
  }
}
puts [format "cts: clock pins of %d of %d register copies moved to a nearer leaf, farthest %.1f um from its buffer" \
  $moved [llength $clones] [expr {$farthest / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
detailed_placement
estimate_parasitics -placement
refresh_port_budgets

# setup at the slow corner, functional mode
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
rebuild_series_chains repair_timing
detailed_placement

# hold at the fast corner, in both modes
estimate_parasitics -placement
refresh_port_budgets
repair_hold
rebuild_series_chains repair_hold
detailed_placement
estimate_parasitics -placement
refresh_port_budgets
repair_setup_after_hold
rebuild_series_chains repair_setup_after_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
refresh_port_budgets
check_constraints
report_stage cts
check_series_chains cts

write_db $build/cts.odb
