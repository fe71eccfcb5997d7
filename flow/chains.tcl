# Series chains of repair buffers
# Electrical repair walks a net from its far end and puts a buffer down wherever the load behind it
# reaches the slew or capacitance limit. On a net whose loads stand in a tight row, such as the 32 write
# mask pins of a primitive slice's SRAM at 0.144 um pitch, each buffer drives a few pins and the next
# buffer, so the net becomes a series chain: in top_route_10 one write mask bit passed 26 buffers within
# 16 um and missed setup at SS by 69.6 ps. Such a chain is found after every repair of the flow, its
# buffers are removed, and its loads are put on a placed tree built by recursive bisection of their
# locations, so that a load sits behind a logarithmic number of buffers. A stage fails when a chain
# is left in the database that it writes.
#
# A run is a sequence of repair buffers, each driving the next one within LINK um (centre to centre,
# Manhattan) on a signal net. A run is a series chain when it holds at least MIN_LENGTH buffers, at least
# MIN_BRANCHING of them drive a load outside the run, and it is longer than a balanced tree needs for
# the loads reached from its first buffer, ceil(log2(loads)) + 1. Hold buffers are no repair buffers, so
# they end a run.
namespace eval chains {
  variable link 20.0
  variable min_length 4
  variable min_branching 3
  # a tree buffer drives at most this many loads and this much pin capacitance (fF)
  variable group_loads 8
  variable group_cap 16.0
  variable master BUFx4f_ASAP7_75t_L
  variable repair_names {^(wire|load_slew|fanout|max_cap|max_length|rebuffer|split)\d+$}
}

proc chains::repair_buffer {inst} {
  variable repair_names
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} { return 0 }
  return [regexp $repair_names [$inst getName]]
}

proc chains::output {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc chains::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# loads other than repair buffers reached from a buffer's output, through repair buffers
proc chains::loads_reached {inst depth} {
  if {$depth > 1000} { error "chains: buffer nesting deeper than 1000 below [$inst getName]" }
  set out [output $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 0 }
  set count 0
  foreach term [[$out getNet] getITerms] {
    if {![$term isInputSignal]} continue
    set other [$term getInst]
    if {[repair_buffer $other]} {
      incr count [loads_reached $other [expr {$depth + 1}]]
    } else {
      incr count
    }
  }
  return $count
}

proc chains::longest {name next depth} {
  if {$depth > 1000} { error "chains: run deeper than 1000 buffers at $name" }
  if {![dict exists $next $name]} { return [list $name] }
  set best {}
  foreach successor [dict get $next $name] {
    set path [longest $successor $next [expr {$depth + 1}]]
    if {[llength $path] > [llength $best]} { set best $path }
  }
  return [linsert $best 0 $name]
}

# the series chains of the database, each a list of buffer names from the driver's end
proc chains::find {} {
  variable link
  variable min_length
  variable min_branching
  set block [ord::get_db_block]
  set limit [expr {$link * [$block getDbUnitsPerMicron]}]
  set next [dict create]
  set driven [dict create]
  set branching [dict create]
  foreach inst [$block getInsts] {
    if {![repair_buffer $inst]} continue
    set out [output $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    lassign [centre $inst] x y
    set side 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set other [$term getInst]
      if {[repair_buffer $other]} {
        lassign [centre $other] other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= $limit} {
          dict lappend next [$inst getName] [$other getName]
          dict set driven [$other getName] 1
          continue
        }
      }
      set side 1
    }
    dict set branching [$inst getName] $side
  }
  set chains {}
  dict for {root successors} $next {
    if {[dict exists $driven $root]} continue
    set run [longest $root $next 0]
    if {[llength $run] < $min_length} continue
    set branches 0
    foreach name $run { incr branches [dict get $branching $name] }
    if {$branches < $min_branching} continue
    set loads [loads_reached [$block findInst $root] 0]
    set balanced [expr {$loads > 1 ? int(ceil(log($loads) / log(2))) + 1 : 1}]
    if {[llength $run] <= $balanced} continue
    lappend chains $run
  }
  return $chains
}

# input pin capacitance in fF, from the slow corner's Liberty
proc chains::pin_cap {term} {
  set inst [$term getInst]
  set pattern "*/[[$inst getMaster] getName]/[[$term getMTerm] getName]"
  set pins [get_lib_pins -quiet $pattern]
  if {![llength $pins]} { error "chains: no Liberty pin for $pattern" }
  return [get_property [lindex $pins 0] capacitance]
}

proc chains::total_cap {loads} {
  set sum 0.0
  foreach load $loads { set sum [expr {$sum + [lindex $load 3]}] }
  return $sum
}

# loads {term x y cap} split by recursive bisection along the longer side until each group holds at
# most group_loads loads and group_cap fF
proc chains::split_loads {loads} {
  variable group_loads
  variable group_cap
  if {[llength $loads] == 1 || ([llength $loads] <= $group_loads && [total_cap $loads] <= $group_cap)} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]]
}

# a placed tree from net to the given terms; returns the number of buffers
proc chains::build_tree {net terms} {
  variable master
  variable group_loads
  variable group_cap
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  if {$buffer_master eq "NULL"} { error "chains: $master is not loaded" }
  set input_cap [pin_cap_of_master $master A]
  set loads {}
  foreach term $terms {
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    lappend loads [list $term $x $y [pin_cap $term]]
  }
  # The first level is always built, so that the net's driver, which can stand far from the loads, drives
  # buffer inputs near them, as the chain's first buffer did, and never the loads' own pins.
  set count 0
  while {$count == 0 || [llength $loads] > $group_loads || [total_cap $loads] > $group_cap} {
    set inputs {}
    foreach group [split_loads $loads] {
      set index [free_index]
      set buffer [odb::dbInst_create $block $buffer_master chain_tree_$index]
      set branch [odb::dbNet_create $block chain_tree_${index}_net]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load term x y
        $term disconnect
        $term connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      set input [$buffer findITerm A]
      $input connect $net
      lappend inputs [list $input $x $y $input_cap]
      incr count
    }
    # a level that cannot be split further (one load over the capacitance) ends the tree
    if {[llength $inputs] == [llength $loads] && [llength $loads] > 1} break
    set loads $inputs
  }
  return $count
}

proc chains::pin_cap_of_master {master pin} {
  set pins [get_lib_pins -quiet "*/$master/$pin"]
  if {![llength $pins]} { error "chains: no Liberty pin for $master/$pin" }
  return [get_property [lindex $pins 0] capacitance]
}

proc chains::free_index {} {
  variable index
  if {![info exists index]} { set index 0 }
  set block [ord::get_db_block]
  while {[$block findInst chain_tree_$index] ne "NULL" || [$block findNet chain_tree_${index}_net] ne "NULL"} {
    incr index
  }
  set found $index
  incr index
  return $found
}

# Remove the series chains that a repair step left and put their loads on trees.
proc rebuild_series_chains {step} {
  set block [ord::get_db_block]
  set chains [::chains::find]
  if {![llength $chains]} {
    puts "chains: $step built no series chain"
    return
  }
  set buffers {}
  set loads {}
  set longest 0
  foreach chain $chains {
    set longest [expr {max($longest, [llength $chain])}]
    set members [dict create]
    foreach name $chain { dict set members $name 1 }
    foreach name $chain {
      set inst [$block findInst $name]
      lappend buffers $name
      foreach term [[[::chains::output $inst] getNet] getITerms] {
        if {![$term isInputSignal] || [dict exists $members [[$term getInst] getName]]} continue
        lappend loads [list [[$term getInst] getName] [[$term getMTerm] getName]]
      }
    }
  }
  remove_buffers {*}$buffers
  set removed 0
  foreach chain $chains {
    foreach name $chain {
      if {[$block findInst $name] eq "NULL"} { incr removed }
    }
  }
  # loads grouped by the net that holds them after the removal
  set nets [dict create]
  foreach load $loads {
    lassign $load inst_name term_name
    set term [[$block findInst $inst_name] findITerm $term_name]
    set net [$term getNet]
    if {$net eq "NULL"} { error "chains: $inst_name/$term_name lost its net in the removal" }
    dict lappend nets [$net getName] $term
  }
  set tree_buffers 0
  dict for {net_name terms} $nets {
    incr tree_buffers [::chains::build_tree [$block findNet $net_name] $terms]
  }
  puts "chains: $step built [llength $chains] series chains of up to $longest buffers; $removed of\
    [llength $buffers] buffers removed and their [llength $loads] loads put on trees of $tree_buffers buffers"
}

# A stage fails when it would write a database that holds a series chain.
proc check_series_chains {stage} {
  set chains [::chains::find]
  if {[llength $chains]} {
    set lines {}
    foreach chain [lrange $chains 0 9] {
      lappend lines "[llength $chain] buffers from [lindex $chain 0] to [lindex $chain end]"
    }
    error "chains: $stage holds [llength $chains] series chains of repair buffers:\n[join $lines \n]"
  }
  puts "chains: $stage holds no series chain"
}
