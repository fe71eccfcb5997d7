source flow/common.tcl
source flow/chains.tcl
load_checkpoint place
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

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

# The port or cell at the root of a clock pin's net, traced back through buffers, inverters and clock
# gates. Flip-flops behind gates of one clock share its root, so a chain may mix gated branches.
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
# buffer or inverter, may be a synchronizer's first stage. It never ends a chain, because the chain's
# output would then take a second load on that stage.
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

# scan flip-flops by clock
set groups {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  dict lappend groups [clock_root [$inst findITerm CLK]] $inst
}
if {![dict size $groups]} { error "scan: no scan flip-flops" }
if {[dict size $groups] > $chain_count} {
  error "scan: [dict size $groups] clocks and only $chain_count chains"
}
set total 0
dict for {clock flops} $groups { incr total [llength $flops] }

# chains per clock, in proportion to its flip-flops, at least one each
set shares {}
set given 0
dict for {clock flops} $groups {
  set share [expr {max(1, int(double($chain_count) * [llength $flops] / $total))}]
  dict set shares $clock $share
  incr given $share
}
while {$given < $chain_count} {
  set largest [lindex [lsort -real -decreasing -index 1 [lmap {clock flops} $groups {
    list $clock [expr {double([llength $flops]) / [dict get $shares $clock]}]
  }]] 0 0]
  dict incr shares $largest
  incr given
}

# Order by location: each chain takes a vertical stripe of equal count, runs down its west half and
# up its east half in bands of four rows, so both ends lie on the north edge near the scan ports.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake {flops band downward} {
  set rows {}
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
  }
  set order {}
  set eastward 1
  foreach row [lsort -integer {*}[expr {$downward ? "-decreasing" : "-increasing"}] [dict keys $rows]] {
    set line [lsort -integer -index 0 [dict get $rows $row]]
    if {!$eastward} { set line [lreverse $line] }
    foreach entry $line { lappend order [lindex $entry 1] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

set chains {}
dict for {clock flops} $groups {
  set flops [lsort -integer -index 0 [lmap flop $flops { list [lindex [center $flop] 0] $flop }]]
  set flops [lmap entry $flops { lindex $entry 1 }]
  set count [dict get $shares $clock]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $count}]
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [snake [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
      [snake [lrange $stripe $half end] $band 0]]
    for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
      if {![feeds_one_flop [lindex $order $index]]} break
    }
    if {$index == 0} { error "scan: every flip-flop of a chain on $clock may be a synchronizer stage" }
    set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] \
      [list [lindex $order $index]]]
    lappend chains [list $clock $order]
  }
}

# stitching
# SDFH has only QN, so every flip-flop inverts the chain: scan_out after a chain of n flip-flops gives
# the bit shifted in n edges before, inverted when n is odd.
# A bus port's bit is found by its plain name (scan_in[0]), or by the escaped name (scan_in\[0\])
# of a netlist that gives every bit a port of its own.
proc port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    set term [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$term eq "NULL"} { error "scan: no port $name" }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc move_input {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} return
  # drop a tie cell that is left without loads
  set source [driver $old]
  if {[llength [$old getITerms]] == 1 && $source ne "NULL"
      && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $old
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set description [open $build/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry clock order
  set scan_in [port_net scan_in\[$index\]]
  set scan_out [port_net scan_out\[$index\]]

  set previous $scan_in
  foreach flop $order {
    move_input [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$flop getName]]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low through a buffer. The buffer stays as the port's driver and takes the
  # last flip-flop instead of the tie cell. A port driven by the tie itself gets a new buffer.
  set source [driver $scan_out]
  if {$source ne "NULL" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
    move_input [[$source getInst] findITerm A] $previous
  } else {
    if {$source ne "NULL"} {
      set tie [$source getInst]
      $source disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    lassign [center [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
  }

  set length [llength $order]
  puts $description "chain $index scan_in\[$index\] scan_out\[$index\] clock $clock length $length\
    inverting [expr {$length % 2}]"
  foreach flop $order { puts $description [string map {\\[ [ \\] ]} [$flop getName]] }
  puts "scan: chain $index on $clock, $length flip-flops"
  incr index
}
close $description

# nothing left on a tie that the chains replaced
foreach flop [concat {*}[dict values $groups]] {
  set net [[$flop findITerm SI] getNet]
  set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
  if {$net eq "NULL" || ($source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]])} {
    error "scan: [$flop getName] is left out of the chains"
  }
}

# electrical repair of the new nets and of the test enables
# Functional case analysis makes scan_en and the clock gates' test enable constant, and repair skips
# constant nets, so it runs with both test inputs free.
read_constraints $::env(SDC_FUNC)
set cases [release_test_ports]
load_wire_rc
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
rebuild_series_chains repair_design
detailed_placement
check_placement -verbose
restore_test_ports $cases

estimate_parasitics -placement
check_constraints
report_stage scan
check_series_chains scan

write_db $build/scan.odb
