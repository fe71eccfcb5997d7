source flow/common.tcl
load_checkpoint scan
source [file join [file dirname [info script]] back_end.tcl]
read_constraints $::env(SDC_FUNC)
load_wire_rc
set block [ord::get_db_block]

# The platform's clock wire estimate (51 ohm/um) is far above the M4 to M6 wires that the tree is
# routed on, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

# tile insertion delay
# A tile's registers are clocked later than its clock pin by its own tree, which its view gives as the
# max_clock_tree_path of that pin.
set tile_lib [lsearch -inline -glob $::env(MACRO_LIBS) */mvr_tile_*.lib]
set file [open $tile_lib]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $text -> tile_tree]} {
  error "cts: $tile_lib gives no max_clock_tree_path"
}
puts "cts: tile clock pins $tile_tree ps ahead of the registers, the clock tree path of $tile_lib"

# SRAM clock pins off the tree
# Asked to pull macros ahead, the builder puts the clock gates on the macros' tree with the tiles, and
# the registers' latency spread over 500 ps. The tree is therefore built with every sink level. The
# SRAMs' clock pins are taken off before it and hung back on it after, ahead of the registers' mean
# arrival, and each tile's pin is brought to that mean less its own tree.
set macro_pins {}
set leads {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mvr_tile"} {
    lappend tiles $inst
    continue
  }
  if {![llength [::mvr_top::sram_role $inst]]} continue
  dict set leads $inst $::env(SRAM_CLOCK_LEAD)
  foreach name {clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    if {[$iterm getNet] eq "NULL"} { error "cts: [$inst getName] $name is not clocked" }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}
puts "cts: [llength $macro_pins] clock pins of [dict size $leads] SRAMs taken off the clock net"

# clock tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -no_insertion_delay
legalize
estimate_parasitics -placement

# register arrivals
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend register_pins $pin }
}
if {![llength $register_pins]} { error "cts: no register clocked by core_clk" }

proc mean_arrival {} {
  set sum 0.0
  foreach pin $::register_pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $::register_pins]}]
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set delay_buffers 0

# clock buffers in series ahead of a pin, and their removal
proc delay_pin {pin count} {
  set net [$pin getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::delay_buffers]
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    set output [odb::dbNet_create [ord::get_db_block] $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[center $pin]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $pin disconnect
  $pin connect $net
}

proc undelay_pin {pin} {
  while {1} {
    set net [$pin getNet]
    set source [driver $net]
    if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} break
    set input [[[$source getInst] findITerm A] getNet]
    if {[llength [$net getITerms]] > 2} break
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $net
    $pin connect $input
  }
}

# the net of the pin's own branch, towards the root, whose driver's arrival is closest to the aim
proc hop_pin {pin aim} {
  set net [$pin getNet]
  set best $net
  set best_miss [expr {abs([arrival $pin] - $aim)}]
  while {![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set miss [expr {abs([arrival $source] - $aim)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$best ne [$pin getNet]} {
    $pin disconnect
    $pin connect $best
  }
}

# Each pin is brought to its aim. An early one gets as many buffers in series as the delay of one
# buffer fits into its lead, with that delay measured on the first chain and the chain built again. A
# late one moves up its own branch.
proc align {pins aims} {
  set chains {}
  foreach pin $pins {
    set aim [dict get $aims $pin]
    set early [expr {$aim - [arrival $pin]}]
    if {$early > 10.0} {
      set count [expr {max(1, int(round($early / 20.0)))}]
      dict set chains $pin [list [arrival $pin] $count]
      delay_pin $pin $count
    } elseif {$early < -10.0} {
      hop_pin $pin [expr {[arrival $pin] + $early}]
    }
  }
  legalize
  estimate_parasitics -placement
  dict for {pin figures} $chains {
    lassign $figures before count
    set delay [expr {([arrival $pin] - $before) / $count}]
    if {$delay < 5.0} continue
    set wanted [expr {max(0, int(round(([dict get $aims $pin] - $before) / $delay)))}]
    if {$wanted != $count} {
      undelay_pin $pin
      delay_pin $pin $wanted
    }
  }
  legalize
  estimate_parasitics -placement
}

set mean [mean_arrival]
puts [format "cts: %d core_clk registers at %.1f ps on average" [llength $register_pins] $mean]

# The macros may take only nets of the register tree that no clock gate drives, so each register's
# clock is traced to the port through buffers alone.
set ungated {}
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set path {}
  while {1} {
    if {[dict exists $ungated $net]} {
      set free [dict get $ungated $net]
      break
    }
    lappend path $net
    if {[llength [$net getBTerms]]} {
      set free 1
      break
    }
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      set free 0
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  foreach net $path { dict set ungated $net $free }
}

# tile clock pins
# A tile's pin is aimed at the registers' mean arrival less the tile's own tree. The builder balances
# the pin as one sink of its cluster, and with its small load it came up to 170 ps early.
set tile_pins {}
set tile_aims {}
foreach inst $tiles {
  set pin [$inst findITerm core_clk]
  dict set leads $inst $tile_tree
  lappend macro_pins $pin
  lappend tile_pins $pin
  dict set tile_aims $pin [expr {$mean - $tile_tree}]
}
align $tile_pins $tile_aims

# SRAM clock buffers
# An SRAM clock pin loads 25 fF, so every SRAM gets a clock buffer of its own beside its pins, which
# keeps that load off the register tree and sets its arrival by the net that the buffer takes.
set buffers {}
foreach pin $macro_pins {
  set inst [$pin getInst]
  if {$inst in $tiles} continue
  if {![dict exists $buffers $inst]} {
    set name sram_clock_buffer_[dict size $buffers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[center $pin]
    $buffer setPlacementStatus PLACED
    dict set buffers $inst $buffer
  }
  $pin connect [[[dict get $buffers $inst] findITerm Y] getNet]
}
legalize
estimate_parasitics -placement

# SRAM clock buffers on the register tree
# Each buffer takes the net of the register tree within 80 um whose arrival, with the delay from that
# net to the macro's pin, comes closest to the macro's aim. The delay is first taken as 25 ps and then
# as measured, three times, and the best choice is kept.
set candidates {}
dict for {net free} $ungated {
  if {!$free || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [list $net {*}[center $iterm] [arrival $iterm]]
    }
  }
}
set reach [::mvr_top::dbu 80]

proc choose_net {buffer target delay} {
  lassign [center [$buffer findITerm A]] x y
  set best {}
  set best_miss {}
  foreach candidate $::candidates {
    lassign $candidate net cx cy value
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    set miss [expr {abs($value + $delay - $target) + ($distance > $::reach ? 1e6 + $distance : 0)}]
    if {$best_miss eq "" || $miss < $best_miss} {
      set best [list $net $value]
      set best_miss $miss
    }
  }
  return $best
}

proc hang {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
}

proc macro_pin {inst} {
  foreach iterm $::macro_pins {
    if {[$iterm getInst] eq $inst} { return $iterm }
  }
}

set delays {}
set kept {}
dict for {inst buffer} $buffers {
  dict set delays $inst 25.0
}
for {set round 0} {$round < 3} {incr round} {
  set chosen {}
  dict for {inst buffer} $buffers {
    set choice [choose_net $buffer [expr {$mean - [dict get $leads $inst]}] [dict get $delays $inst]]
    hang $buffer [lindex $choice 0]
    dict set chosen $inst $choice
  }
  estimate_parasitics -placement
  dict for {inst buffer} $buffers {
    lassign [dict get $chosen $inst] net value
    set here [arrival [macro_pin $inst]]
    dict set delays $inst [expr {$here - $value}]
    set miss [expr {abs($here - $mean + [dict get $leads $inst])}]
    if {![dict exists $kept $inst] || $miss < [lindex [dict get $kept $inst] 1]} {
      dict set kept $inst [list $net $miss]
    }
  }
}
dict for {inst buffer} $buffers {
  hang $buffer [lindex [dict get $kept $inst] 0]
}
estimate_parasitics -placement

proc report_macro_clocks {stage} {
  set mean [mean_arrival]
  set path $::build/reports/${stage}_macro_clocks.rpt
  set file [open $path w]
  puts $file [format "core_clk registers at %.1f ps on average" $mean]
  set misses {}
  foreach pin $::macro_pins {
    set inst [$pin getInst]
    set value [arrival $pin]
    set ahead [expr {$mean - $value}]
    lappend misses [expr {$ahead - [dict get $::leads $inst]}]
    puts $file [format "%-36s %8.1f ps, %6.1f ps ahead, aim %6.1f ps" [$inst getName]/[[$pin getMTerm] getName] \
      $value $ahead [dict get $::leads $inst]]
  }
  close $file
  puts [format "%s: macro clock pins within %.1f to %.1f ps of their aim, registers at %.1f ps on average" \
    $stage [tcl::mathfunc::min {*}$misses] [tcl::mathfunc::max {*}$misses] $mean]
}
report_macro_clocks cts_tree

# port budgets from the built tree
read_clocked_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
refresh_port_budgets
report_stage cts_tree
write_db $build/cts_tree.odb

# setup at the slow corner, functional mode
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
legalize

# hold at the fast corner, in both modes
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
estimate_parasitics -placement
refresh_port_budgets
repair_hold
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} { incr added }
}
puts "cts: hold repair added $added cells"
legalize
check_placement -verbose

estimate_parasitics -placement
refresh_port_budgets
check_constraints
report_macro_clocks cts
report_stage cts

write_db $build/cts.odb
