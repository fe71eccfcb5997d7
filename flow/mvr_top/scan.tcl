source flow/common.tcl
source flow/chains.tcl
load_checkpoint place
source [file join [file dirname [info script]] back_end.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    set term [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$term eq "NULL"} { error "scan: no port $name" }
  return $term
}

proc port_net {name} {
  set term [port $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# the net at the input of the buffers that drive a net, such as the port buffer of a scan input
proc behind_buffers {net} {
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $net
}

proc port_location {name} {
  set box [[port $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The port or cell at the root of a clock pin's net, traced back through buffers, inverters and clock
# gates, so that the gated branches of one clock share its chains.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set source [driver $net]
    if {$source eq "NULL"} { return [$net getName] }
    set inst [$source getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || [$inst findITerm GCLK] eq "NULL"} {
      set input [$inst findITerm A]
      if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { set input NULL }
    }
    if {$input eq "NULL"} { return [$inst getName] }
    set net [$input getNet]
  }
  return unclocked
}

# A flip-flop whose output feeds one other flip-flop's data input and nothing else, perhaps through one
# buffer or inverter, may be a synchronizer's first stage and never ends a chain.
proc feeds_one_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[$inst findITerm SI] ne "NULL"} { return [expr {[[$load getMTerm] getName] eq "D"}] }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
  }
  return 0
}

proc move_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} return
  set source [driver $old]
  if {[llength [$old getITerms]] == 1 && $source ne "NULL"
      && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $old
  }
}

# position on a Hilbert curve of 1024 by 1024 cells over the die
set die [$block getDieArea]
set hilbert_origin [list [$die xMin] [$die yMin]]
set hilbert_step [expr {max([$die dx], [$die dy]) / 1024.0}]
proc hilbert {point} {
  set size 1024
  lassign $::hilbert_origin x0 y0
  set x [expr {min($size - 1, int(([lindex $point 0] - $x0) / $::hilbert_step))}]
  set y [expr {min($size - 1, int(([lindex $point 1] - $y0) / $::hilbert_step))}]
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flip-flops by clock
# The two stages of each reset synchronizer stay off the chains, since test_mode bypasses them.
set groups {}
set bypassed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  if {[regexp {^u_\w*reset\w*\.(meta|sync)_n\M} [$inst getName]]} {
    lappend bypassed $inst
    continue
  }
  dict lappend groups [clock_root [$inst findITerm CLK]] $inst
}
if {![llength $bypassed] || [llength $bypassed] % 2} {
  error "scan: [llength $bypassed] reset synchronizer stages, expected two for each synchronizer"
}
puts "scan: [llength $bypassed] reset synchronizer stages left off the chains"
foreach clock [dict keys $groups] {
  if {$clock ni {core_clk ring_clk}} {
    error "scan: [llength [dict get $groups $clock]] flip-flops clocked from $clock"
  }
}
set core_flops [dict get $groups core_clk]
set ring_flops [dict get $groups ring_clk]

# tile chains
# Chain n runs from scan_in[n] through the four chains of one tile, which the RTL joins, to the tile's
# last scan output. The top's own core_clk flip-flops follow the tile, before scan_out[n].
set tile_lengths {}
set file [open $::env(TILE_SCAN_CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) .* length (\d+) } $line -> chain length]} {
    set tile_chain $chain
    dict set tile_lengths $chain $length
    set tile_names($chain) {}
  } elseif {[string trim $line] ne ""} {
    lappend tile_names($tile_chain) [string trim $line]
  }
}
close $file
if {[dict size $tile_lengths] != 4} {
  error "scan: $::env(TILE_SCAN_CHAINS) gives [dict size $tile_lengths] tile chains, expected 4"
}
set tile_total [tcl::mathop::+ {*}[dict values $tile_lengths]]

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set out_net [port_net scan_out\[$chain\]]
  set source [driver $out_net]
  set tile {}
  if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "mvr_tile"} {
    set tile [$source getInst]
    if {[[$source getMTerm] getName] ne "scan_out\[3\]"} {
      error "scan: scan_out\[$chain\] is driven by [$tile getName] [[$source getMTerm] getName]"
    }
    set previous [port_net scan_in\[$chain\]]
    for {set index 0} {$index < 4} {incr index} {
      if {[behind_buffers [[$tile findITerm scan_in\[$index\]] getNet]] ne $previous} {
        error "scan: [$tile getName] scan_in\[$index\] is not on chain $chain"
      }
      set previous [[$tile findITerm scan_out\[$index\]] getNet]
    }
    set box [[$tile findITerm scan_out\[3\]] getBBox]
    set anchor [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set length $tile_total
  } else {
    set anchor [port_location scan_in\[$chain\]]
    set length 0
  }
  lappend chains [dict create index $chain tile $tile anchor $anchor tile_length $length \
    end [port_location scan_out\[$chain\]]]
}

# share of the top's flip-flops per chain, so that every chain has the same length within one
set total [expr {[llength $core_flops] + [tcl::mathop::+ {*}[lmap chain $chains {dict get $chain tile_length}]]}]
set chains [lmap chain $chains {
  set target [expr {$total / 16 + ([dict get $chain index] < $total % 16)}]
  set share [expr {$target - [dict get $chain tile_length]}]
  if {$share < 0} { error "scan: chain [dict get $chain index] is longer than its share of $target" }
  dict set chain share $share
}]

# Pieces of equal count are cut from the top's flip-flops in the order of a Hilbert curve, so each
# piece is compact, and are handed out to the chains in the curve order of their tiles. Pairs of
# chains then trade pieces while that shortens the wire from tile to piece and piece to port.
set core_flops [lmap entry [lsort -integer -index 0 [lmap flop $core_flops {
  list [hilbert [center $flop]] $flop
}]] {lindex $entry 1}]
set chains [lsort -integer -index 1 [lmap chain $chains {list $chain [hilbert [dict get $chain anchor]]}]]
set chains [lmap entry $chains {lindex $entry 0}]
set first 0
set pieces {}
foreach chain $chains {
  set share [dict get $chain share]
  lappend pieces [lrange $core_flops $first [expr {$first + $share - 1}]]
  incr first $share
}

proc piece_cost {chain piece} {
  if {![llength $piece]} { return 0 }
  set head [center [lindex $piece 0]]
  set tail [center [lindex $piece end]]
  set anchor [dict get $chain anchor]
  set end [dict get $chain end]
  return [expr {min([distance $anchor $head] + [distance $tail $end],
                    [distance $anchor $tail] + [distance $head $end])}]
}

set improved 1
while {$improved} {
  set improved 0
  for {set a 0} {$a < 16} {incr a} {
    for {set b [expr {$a + 1}]} {$b < 16} {incr b} {
      set chain_a [lindex $chains $a]
      set chain_b [lindex $chains $b]
      if {[dict get $chain_a share] != [dict get $chain_b share]} continue
      set piece_a [lindex $pieces $a]
      set piece_b [lindex $pieces $b]
      set now [expr {[piece_cost $chain_a $piece_a] + [piece_cost $chain_b $piece_b]}]
      set swapped [expr {[piece_cost $chain_a $piece_b] + [piece_cost $chain_b $piece_a]}]
      if {$swapped < $now} {
        lset pieces $a $piece_b
        lset pieces $b $piece_a
        set improved 1
      }
    }
  }
}

# Each piece runs from the end nearer its tile's last scan output. A flip-flop that may be a
# synchronizer's first stage never ends a chain.
proc chain_order {flops anchor end} {
  if {![llength $flops]} { return {} }
  set head [center [lindex $flops 0]]
  set tail [center [lindex $flops end]]
  if {[distance $anchor $tail] + [distance $head $end] < [distance $anchor $head] + [distance $tail $end]} {
    set flops [lreverse $flops]
  }
  for {set index [expr {[llength $flops] - 1}]} {$index > 0} {incr index -1} {
    if {![feeds_one_flop [lindex $flops $index]]} break
  }
  if {![feeds_one_flop [lindex $flops $index]]} {
    set flops [concat [lrange $flops 0 [expr {$index - 1}]] [lrange $flops [expr {$index + 1}] end] \
      [list [lindex $flops $index]]]
  } else {
    error "scan: every flip-flop of a piece may be a synchronizer stage"
  }
  return $flops
}

set order_by_chain {}
foreach chain $chains piece $pieces {
  dict set order_by_chain [dict get $chain index] [list $chain \
    [chain_order $piece [dict get $chain anchor] [dict get $chain end]]]
}

# chain 16: the ring_clk flip-flops from scan_in[16]
set ring_flops [lmap entry [lsort -integer -index 0 [lmap flop $ring_flops {
  list [hilbert [center $flop]] $flop
}]] {lindex $entry 1}]
set ring_chain [dict create index 16 tile {} anchor [port_location scan_in\[16\]] tile_length 0 \
  end [port_location scan_out\[16\]] share [llength $ring_flops]]
dict set order_by_chain 16 [list $ring_chain \
  [chain_order $ring_flops [dict get $ring_chain anchor] [dict get $ring_chain end]]]

# stitching
# SDFH has only QN, so every flip-flop and every tile chain inverts as many times as it has
# flip-flops. The description lists the tile's flip-flops under the tile's instance name.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set description [open $build/scan_chains.txt w]
for {set index 0} {$index <= 16} {incr index} {
  lassign [dict get $order_by_chain $index] chain order
  set tile [dict get $chain tile]
  set scan_out [port_net scan_out\[$index\]]

  if {$tile ne ""} {
    set tile_out [$tile findITerm scan_out\[3\]]
    $tile_out disconnect
    set previous [odb::dbNet_create $block tile_scan_chain_$index]
    $tile_out connect $previous
  } else {
    set previous [port_net scan_in\[$index\]]
  }
  foreach flop $order {
    move_input [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$flop getName]]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out[16] low through a buffer, which stays as the port's driver. Every other port
  # gets a buffer at the port, so that electrical repair sees the wire from the chain's last flip-flop
  # at the buffer's input. A port has no slew limit of its own.
  set source [driver $scan_out]
  if {$source ne "NULL" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
    move_input [[$source getInst] findITerm A] $previous
  } else {
    if {$source ne "NULL"} { error "scan: scan_out\[$index\] is driven by [[$source getInst] getName]" }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    lassign [port_location scan_out\[$index\]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
  }

  set clock [expr {$index == 16 ? "ring_clk" : "core_clk"}]
  set length [expr {[dict get $chain tile_length] + [llength $order]}]
  puts $description "chain $index scan_in\[$index\] scan_out\[$index\] clock $clock length $length\
    inverting [expr {$length % 2}]"
  if {$tile ne ""} {
    for {set tile_chain 0} {$tile_chain < 4} {incr tile_chain} {
      foreach name $tile_names($tile_chain) { puts $description "[$tile getName]/$name" }
    }
  }
  foreach flop $order { puts $description [string map {\\[ [ \\] ]} [$flop getName]] }
  set span 0
  set last [dict get $chain anchor]
  foreach flop $order {
    set here [center $flop]
    incr span [distance $last $here]
    set last $here
  }
  incr span [distance $last [dict get $chain end]]
  puts [format "scan: chain %d on %s, %d flip-flops (%d in [expr {$tile eq "" ? "no tile" : [$tile getName]}]),\
    %.0f um of chain wire in the top" $index $clock $length [dict get $chain tile_length] \
    [::mvr_top::um $span]]
}
close $description

# nothing left on a tie that the chains replaced
foreach flop [concat $core_flops $ring_flops] {
  set net [[$flop findITerm SI] getNet]
  set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
  if {$net eq "NULL" || ($source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]])} {
    error "scan: [$flop getName] is left out of the chains"
  }
}

# electrical repair of the new nets, with the test inputs free
read_constraints $::env(SDC_FUNC)
set cases [release_test_ports]
load_wire_rc
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
rebuild_series_chains repair_design
legalize
check_placement -verbose
restore_test_ports $cases

estimate_parasitics -placement
check_constraints
report_stage scan
check_series_chains scan

write_db $build/scan.odb
