source flow/common.tcl
source flow/chains.tcl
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

# macro clock pins off the tree
# The builder puts the clock gates and any macro on a tree of their own ahead of the register tree,
# and balances the mean arrival below each gate against the registers. Left on it, the tiles set the
# latency of the whole tree: their own 278 ps of insertion is the largest of any sink, so the builder
# delayed every gate and the register tree to the tiles' pins plus that insertion (985 ps). The tiles'
# and the SRAMs' clock pins are therefore taken off before it. The SRAMs are hung back on the register
# tree after it, and the tiles get a tree of their own from the clock's first buffer.
set macro_pins {}
set leads {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mvr_tile"} {
    set iterm [$inst findITerm core_clk]
    if {[$iterm getNet] eq "NULL"} { error "cts: [$inst getName] core_clk is not clocked" }
    $iterm disconnect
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
puts "cts: [llength $macro_pins] clock pins of [dict size $leads] SRAMs and [llength $tiles] tile clock pins taken off\
  the clock net"

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the middle of a set of pins
proc middle {iterms} {
  set xs 0
  set ys 0
  foreach iterm $iterms {
    lassign [center $iterm] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}

# sinks moved onto a driver's output net, and the driver placed at their middle
proc take_sinks {driver net sinks} {
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  $driver setLocation {*}[middle $sinks]
  $driver setPlacementStatus PLACED
}

# clock gates split by location
# A gate whose registers lie far apart gets a deep subtree of its own: on top_cts_10's tree the input
# registers' gates (597 and 256 registers), the distribution's group gate (606) and its triangle gate
# (97 registers across the die) had 6 to 15 buffer levels below them and 186 to 427 ps of insertion,
# where the other gates had 2 to 3 levels and 80 to 120 ps. The builder delays every other gate and the
# register tree to the deepest one, and the registers below such a gate spread by up to 150 ps, which
# set most of the hold misses. Each such gate is therefore copied, once for every group of its
# registers that lies within 50 um, by halving the registers along the longer side of
# their box. Each copy takes the gate's own inputs and drives its group, and stands at the group's
# centre until the legalizer places it.
set gate_span [::mvr_top::dbu 50]
proc sink_groups {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 32 || max($width, $height) <= $::gate_span} { return [list $sinks] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap sink $sinks {list [lindex [center $sink] $axis] $sink}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lmap pair [lrange $sorted 0 $half-1] {lindex $pair 1}]] \
    [sink_groups [lmap pair [lrange $sorted $half end] {lindex $pair 1}]]]
}
set gate_copies 0
set split_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [sink_groups $sinks]
  if {[llength $groups] < 2} continue
  incr split_gates
  foreach group [lrange $groups 1 end] {
    set name [$inst getName]_copy[incr gate_copies]
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    take_sinks $copy $copy_net $group
  }
}
legalize
puts "cts: $split_gates clock gates split into $gate_copies more copies"

# clock tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets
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

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# registers on a branch net, and leaves spread wide
# The builder hangs a register that lies near a branch point on the branch net itself, a level or more
# above the leaves. On top_route_4 such registers sat on four level-4 nets of the register tree: the
# padding below then took each of them for a leaf of its own, early by its missing levels, and put four
# buffers in series ahead of the whole branch, so that the 163 port registers of those branches came
# 80 to 123 ps after the mean arrival and failed sign-off's port skew (top_signoff_3). A register on such
# a net also hangs at the end of the branch's long wire: u_desc_unit.request_index[4] reached 221.7 ps
# of clock slew at TT. Each flip-flop on a clock net that also drives a buffer of the tree therefore
# moves to the nearest leaf net of its own clock domain (the same port, or the same clock gate), one
# that drives flip-flops and no buffer, as the tile's tree stage does for the tile. Where that leaf lies
# further than the builder's cluster diameter, as for seven ring_clk registers 87 to 95 um from the
# ring's other leaf, the registers get a leaf buffer of their own on the branch net instead. A leaf
# whose registers spread over more than twice that diameter, such as ring_clk's, whose 10 registers
# spanned 128 um and reached 142 ps of slew at TT (top_signoff_3), keeps its nearest group, and each
# other group gets a buffer of its own beside the leaf's buffer, on the same input net.
proc clock_domain {net} {
  while {$net ne "NULL"} {
    set terms [$net getBTerms]
    if {[llength $terms]} { return [[lindex $terms 0] getName] }
    set source [driver $net]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc tree_load {inst} {
  return [expr {[string match BUF* [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]}]
}
proc clock_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
# clock pins in groups that each lie within a span of their first pin, taken from west to east
proc location_groups {iterms span} {
  set groups {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $iterms] {
    lassign [center $iterm] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [center [lindex $groups $index 0]] first_x first_y
      if {abs($x - $first_x) <= $span && abs($y - $first_y) <= $span} {
        lset groups $index end+1 $iterm
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $iterm] }
  }
  return $groups
}
# a leaf buffer on a net, at the middle of the clock pins that it takes over
set leaf_buffers 0
proc leaf_buffer {net iterms} {
  set name clkbuf_split_[incr ::leaf_buffers]
  set buffer [odb::dbInst_create [ord::get_db_block] \
    [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  take_sinks $buffer $output $iterms
}
set diameter [::mvr_top::dbu $::env(CTS_CLUSTER_DIAMETER)]
set leaves {}
set leaf_nets {}
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver $net]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_load $inst]} {
      incr buffers
    } elseif {[clock_flop $inst]} {
      lappend flops $iterm
    }
  }
  if {$buffers} {
    lappend stray {*}$flops
  } elseif {[llength $flops]} {
    lassign [[$source getInst] getLocation] x y
    dict lappend leaves [clock_domain $net] [list $net $x $y]
    dict set leaf_nets $net $flops
  }
}
set moved 0
set far {}
foreach iterm $stray {
  set domain [clock_domain [$iterm getNet]]
  set name [[$iterm getInst] getName]
  if {$domain eq "" || ![dict exists $leaves $domain]} {
    dict lappend far [$iterm getNet] $iterm
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $domain] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best_distance > $diameter} {
    dict lappend far [$iterm getNet] $iterm
    continue
  }
  puts [format "cts: %s moved from %s to %s, %.1f um from its buffer" $name [[$iterm getNet] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  $iterm disconnect
  $iterm connect $best
  incr moved
}
set far_buffers 0
dict for {net iterms} $far {
  foreach group [location_groups $iterms $diameter] {
    leaf_buffer $net $group
    incr far_buffers
    puts "cts: [llength $group] flip-flops on branch net [$net getName] take a leaf buffer of their own"
  }
}
puts "cts: [llength $stray] flip-flops on branch nets: $moved moved to leaf nets, the others behind $far_buffers new\
  leaf buffers"
set split 0
foreach net [dict keys $leaf_nets] {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [clock_flop [$iterm getInst]]} { lappend iterms $iterm }
  }
  set xs [lmap iterm $iterms {lindex [center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [center $iterm] 1}]
  if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= 2 * $diameter} continue
  set source [driver $net]
  set input [[[$source getInst] findITerm A] getNet]
  lassign [[$source getInst] getLocation] x y
  set groups [location_groups $iterms $diameter]
  # the group nearest the leaf's buffer stays on it
  set nearest 0
  set nearest_distance -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [center [lindex $groups $index 0]] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} continue
    leaf_buffer $input [lindex $groups $index]
    incr split
  }
  puts "cts: leaf [$net getName] with [llength $iterms] flip-flops split into [llength $groups] groups"
}
puts "cts: $split leaf buffers added beside leaves spread over more than [expr {2 * $::env(CTS_CLUSTER_DIAMETER)}] um"
# A leaf buffer can stand far from its registers: ring_clk's leaf of 10 registers stood 100 um from them,
# and u_dist's upper gate copy 26 drove 11 registers from 35 um away. Each leaf buffer further than the
# cluster diameter from the middle of its registers moves there, and the wire moves up to its input.
set centred 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [driver $net]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} continue
  set iterms {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[tree_load [$iterm getInst]]} { set leaf 0; break }
    if {[clock_flop [$iterm getInst]]} { lappend iterms $iterm }
  }
  if {!$leaf || ![llength $iterms]} continue
  lassign [middle $iterms] x y
  lassign [center $source] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) <= $diameter} continue
  [$source getInst] setLocation $x $y
  incr centred
}
puts "cts: $centred leaf buffers moved to the middle of their registers"
legalize
estimate_parasitics -placement

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set delay_buffers 0

# clock buffers in series ahead of a pin, and their removal
proc delay_pin {pin count} {
  set net [$pin getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_delay_[incr ::delay_buffers]
    while {[[ord::get_db_block] findInst $name] ne "NULL"} { set name clock_delay_[incr ::delay_buffers] }
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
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

# An early pin gets as many buffers in series as the delay of one buffer fits into its lead, with that
# delay measured on the first chain and the chain built again. A late pin is left where it is. Moved up
# its own branch, a tile's clock pin loaded the upper levels of the tree with the wire from the tile's
# edge, and the registers below them came up to 400 ps later.
proc align {pins aims} {
  set chains {}
  foreach pin $pins {
    set early [expr {[dict get $aims $pin] - [arrival $pin]}]
    if {$early > 10.0} {
      set count [expr {max(1, int(round($early / 20.0)))}]
      dict set chains $pin [list [arrival $pin] $count]
    }
  }
  dict for {pin figures} $chains {
    delay_pin $pin [lindex $figures 1]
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
  return [dict size $chains]
}

# clock gates and leaf buffers
# The builder balances the mean arrival below each clock gate against the free registers, by delay
# buffers ahead of the gates and the register tree, but not the leaves within a tree, which spread by
# 100 to 220 ps. Every leaf buffer below a gate is therefore delayed to the latest leaf of that gate,
# and then every other leaf buffer and every gate to the 90th percentile of the registers' arrivals,
# in two rounds, by buffers in series ahead of its input. Moving late leaf buffers or gates up their
# branches instead loaded the upper levels of the tree with their wires, and the registers came later.
proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# register arrivals by the pin that delays them: a gate's clock pin, or the input of the leaf
# buffer that drives them, below a gate or not
proc register_groups {kind} {
  set groups {}
  foreach pin $::register_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set source [lindex [clock_source $iterm] 0]
    if {$source eq "none" || ($kind eq "free" && $source ne "port")
        || ($kind ne "free" && $source eq "port")} continue
    if {$kind eq "gate"} {
      set key [$source findITerm CLK]
    } else {
      set leaf [driver [$iterm getNet]]
      if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
      set key [[$leaf getInst] findITerm A]
      if {$kind eq "gated"} { dict set ::leaf_gates $key $source }
    }
    dict lappend groups $key [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc pad {groups aims delay} {
  set padded {}
  dict for {pin arrivals} $groups {
    set before [average $arrivals]
    set count [expr {int(floor(([dict get $aims $pin] - $before) / $delay + 0.3))}]
    if {$count > 0} {
      delay_pin $pin $count
      dict set padded $pin [list $before $count]
    }
  }
  estimate_parasitics -placement
  return $padded
}

set leaf_gates {}
set aim [percentile [lmap pin $register_pins {get_property $pin arrival_max_rise}] 0.9]
puts [format "cts: leaves and gates aimed at %.1f ps" $aim]
set delay 20.0
for {set round 1} {$round <= 2} {incr round} {
  set groups [register_groups gated]
  set latest {}
  dict for {pin arrivals} $groups {
    set gate [dict get $leaf_gates $pin]
    set value [average $arrivals]
    if {![dict exists $latest $gate] || $value > [dict get $latest $gate]} { dict set latest $gate $value }
  }
  set aims {}
  dict for {pin arrivals} $groups {
    dict set aims $pin [dict get $latest [dict get $leaf_gates $pin]]
  }
  set padded [pad $groups $aims $delay]

  foreach kind {free gate} {
    set groups [register_groups $kind]
    set aims {}
    foreach pin [dict keys $groups] { dict set aims $pin $aim }
    set padded [dict merge $padded [pad $groups $aims $delay]]
  }
  legalize
  estimate_parasitics -placement

  # delay of one buffer in series, measured on the leaves of free registers
  set groups [register_groups free]
  set gain 0.0
  set count 0
  dict for {pin figures} $padded {
    if {![dict exists $groups $pin]} continue
    lassign $figures before added
    set gain [expr {$gain + [average [dict get $groups $pin]] - $before}]
    incr count $added
  }
  puts [format "cts: round %d, %d pins behind %d buffers in series, %.1f ps each" $round [dict size $padded] \
    $count [expr {$count ? $gain / $count : 0.0}]]
  if {$count && $gain / $count > 5.0} { set delay [expr {$gain / $count}] }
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

# tile clock tree
# The tiles' pins lie in pairs along the channels, so each pair gets a buffer between its two pins. The
# pair buffers in one upright channel hang on a tap buffer where that channel meets the clock's first
# buffer's row, and every tap hangs on a root buffer beside that first buffer, the earliest net on the
# die. A wire longer than 120 um gets repeaters. A tree halved by position took 9 buffers and 530 ps to
# the far tiles, later than the registers' mean less the tiles' own tree, and this one about 375 ps.
# Buffers that land over a tile are moved to its channel by the legalizer.
set tile_reach [::mvr_top::dbu 120]
set tile_buffers 0

proc tile_buffer {x y} {
  set name tile_clock_[incr ::tile_buffers]
  set buffer [odb::dbInst_create [ord::get_db_block] $::root_master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a pin onto the net of a buffer at (x, y), through repeaters where the wire is long
proc tile_feed {net x y pin} {
  lassign [center $pin] px py
  set count [expr {int(ceil(double(abs($px - $x) + abs($py - $y)) / $::tile_reach)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set repeater [tile_buffer [expr {$x + $fraction * ($px - $x)}] [expr {$y + $fraction * ($py - $y)}]]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $pin connect $net
}

proc mean_point {points} {
  set count [llength $points]
  return [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($count))}]]
}

# BUFx16f reached the far tiles 30 ps sooner than the tree's BUFx12 on top_cts_9's placement.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set step [::mvr_top::dbu 5]
set lines {}
foreach inst $tiles {
  set pin [$inst findITerm core_clk]
  lassign [center $pin] x y
  dict lappend lines [expr {round($y / double($step))}] [list $x $y $pin]
}
set columns {}
dict for {line pins} $lines {
  set pins [lsort -integer -index 0 $pins]
  for {set index 0} {$index < [llength $pins]} {incr index 2} {
    set group [lrange $pins $index $index+1]
    set buffer [tile_buffer {*}[mean_point $group]]
    foreach pin $group { tile_feed [[$buffer findITerm Y] getNet] {*}[mean_point $group] [lindex $pin 2] }
    dict lappend columns [expr {round([lindex [mean_point $group] 0] / double($step))}] \
      [list {*}[mean_point $group] [$buffer findITerm A]]
  }
}

set port [$block findBTerm core_clk]
set start [$port getNet]
set anchor $port
set sinks [$start getITerms]
if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
  set anchor [[[lindex $sinks 0] getInst] findITerm Y]
  set start [$anchor getNet]
}
lassign [center $anchor] root_x root_y
set root [tile_buffer $root_x $root_y]
[$root findITerm A] connect $start
dict for {column pairs} $columns {
  set tap_x [lindex [mean_point $pairs] 0]
  set tap [tile_buffer $tap_x $root_y]
  foreach pair $pairs { tile_feed [[$tap findITerm Y] getNet] $tap_x $root_y [lindex $pair 2] }
  tile_feed [[$root findITerm Y] getNet] $root_x $root_y [$tap findITerm A]
}
legalize
estimate_parasitics -placement
puts "cts: tile clock tree of $tile_buffers buffers from [$start getName]"

# tile clock pins
# A tile's pin is aimed at the registers' mean arrival less the tile's own tree, and an early one is
# delayed to it.
set tile_pins {}
set tile_aims {}
foreach inst $tiles {
  set pin [$inst findITerm core_clk]
  dict set leads $inst $tile_tree
  lappend macro_pins $pin
  lappend tile_pins $pin
  dict set tile_aims $pin [expr {$mean - $tile_tree}]
  puts [format "cts: %s clock pin at %.1f ps, aim %.1f ps" [$inst getName] [arrival $pin] [expr {$mean - $tile_tree}]]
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
    set net [odb::dbNet_create $block ${name}_net]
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

# scan chains in leaf order
# Each chain runs through its tile first and then through the top's flip-flops. The top's part is put
# in leaf order as on a level without tiles, so that neighbours on one leaf of the tree need no hold
# buffer on their shift path. The tile's part stays as the tile's own flow ordered it.
source flow/scan_order.tcl
set file [open $build/scan_chains.txt]
set lines [split [string trim [read $file]] \n]
close $file
set headers {}
set index -1
foreach line $lines {
  if {[string match "chain *" $line]} {
    lappend headers $line
    incr index
    set tile_part($index) {}
    set top_part($index) {}
  } elseif {[string first / $line] >= 0} {
    lappend tile_part($index) $line
  } else {
    lappend top_part($index) $line
  }
}
# A chain whose top part passes a buffer between two flip-flops has more than one start, and scan_order
# refuses it. Such a chain keeps its order.
set top_path $build/scan_chains_top.txt
set output {}
set kept 0
foreach header $headers index [lsearch -all $headers *] {
  set file [open $top_path w]
  puts $file $header
  puts $file [join $top_part($index) \n]
  close $file
  if {[catch {scan_order $top_path} message]} {
    puts "cts: $message, order kept"
    incr kept
    set ordered $top_part($index)
  } else {
    set file [open $top_path]
    set ordered [lrange [split [string trim [read $file]] \n] 1 end]
    close $file
  }
  lappend output $header {*}$tile_part($index) {*}$ordered
}
file delete $top_path
puts "cts: top part of [expr {[llength $headers] - $kept}] of [llength $headers] scan chains in leaf order"
if {[llength $output] != [llength $lines]} { error "cts: scan chain description lost lines" }
set file [open $build/scan_chains.txt w]
puts $file [join $output \n]
close $file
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
report_clock_groups cts_tree

# port budgets from the built tree
read_clocked_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
refresh_port_budgets
report_stage cts_tree
write_db $build/cts_tree.odb

# register cloning on the tree's timing
# A copy takes the clock net of its original, and its scan input and enable too, so that it holds the
# same value in every mode and the chains stay as they are.
source flow/clone.tcl
set clones [clone_registers $::env(SETUP_MARGIN) 100 30 500]

# A copy can stand 100 um from its original, so its clock pin moves to the nearest leaf of its domain.
# Where that leaf's buffer stands further off than the builder's cluster diameter, the copies get leaf
# buffers of their own on the leaf's input net, one for each group of them within that diameter: on
# their original leaves, up to 100 um away, all 87 clock pins over 60 ps at TT were copies', worst
# 164.0 ps (top_signoff_6).
set moved 0
set far_copies {}
foreach clone $clones {
  set clock [$clone findITerm CLK]
  set domain [clock_domain [$clock getNet]]
  if {![dict exists $leaves $domain]} continue
  lassign [$clone getLocation] x y
  set best ""
  foreach leaf [dict get $leaves $domain] {
    set net [lindex $leaf 0]
    lassign [[[driver $net] getInst] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best_distance > $diameter} {
    dict lappend far_copies [[[driver $best] getInst] findITerm A] $clock
  } elseif {$best ne [$clock getNet]} {
    $clock disconnect
    $clock connect $best
    incr moved
  }
}
# A group within the diameter can still hold more pins than the builder's clusters: 29 copies on one
# BUFx8 leaf over 19 by 36 um reached 74.4 ps of clock slew at TT (top_signoff_8). Such a group is
# halved along its longer side until each part holds at most CTS_CLUSTER_SIZE pins.
proc cluster_parts {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set xs [lmap iterm $iterms {lindex [center $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [center $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [center $iterm] $axis] $iterm}]] \
    {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cluster_parts [lrange $sorted 0 $half-1] $size] [cluster_parts [lrange $sorted $half end] $size]]
}
set own_leaves 0
set far_count 0
dict for {input iterms} $far_copies {
  foreach group [concat {*}[lmap group [location_groups $iterms $diameter] \
      {cluster_parts $group $::env(CTS_CLUSTER_SIZE)}]] {
    leaf_buffer [$input getNet] $group
    incr own_leaves
    incr far_count [llength $group]
  }
}
puts "cts: clock pins of $moved of [llength $clones] register copies moved to a nearer leaf, $far_count behind\
  $own_leaves leaf buffers of their own"

legalize
estimate_parasitics -placement
refresh_port_budgets

# setup at the slow corner, functional mode
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
rebuild_series_chains repair_timing
legalize

# hold at the fast corner, in both modes
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
estimate_parasitics -placement
refresh_port_budgets
repair_top_hold cts
rebuild_series_chains repair_hold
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
report_clock_groups cts
report_stage cts
check_series_chains cts

write_db $build/cts.odb
