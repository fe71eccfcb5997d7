# register cloning
# A register whose critical loads lie far from it and from its other loads gets a copy beside the
# critical ones, with the same inputs, and those loads move to the copy's output. Critical loads are
# the first cells after the register on setup paths with less than the margin of slack on the placement
# estimate. The register's own input path must have room for the longer wire to the copy, and a net
# that drives a port keeps the port on the original.
# When every load is critical, the loads are halved across their longer spread and the half farther
# from the register goes to the copy.
proc far_half {output loads} {
  set places [lmap term $loads {concat $term [[$term getInst] getLocation]}]
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $places]
  set half [expr {[llength $sorted] / 2}]
  set register [lindex [[$output getInst] getLocation] [expr {$axis - 1}]]
  set low [lrange $sorted 0 $half-1]
  set high [lrange $sorted $half end]
  set low_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $low {lindex $place $axis}]]] / [llength $low]}]
  set high_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap place $high {lindex $place $axis}]]] / [llength $high]}]
  set far [expr {abs($high_mean - $register) > abs($low_mean - $register) ? $high : $low}]
  set half_loads {}
  foreach place $far { dict set half_loads [lindex $place 0] 1 }
  return $half_loads
}

proc clone_registers {margin input_slack min_distance max_clones} {
  set block [ord::get_db_block]
  set critical {}
  set instances {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
      -endpoint_path_count 1] {
    set points [lrange [get_property $end points] 0 2]
    set pins [lmap point $points {sta::sta_to_db_pin [get_property $point pin]}]
    if {[lindex $pins 0] ne "NULL" && ![[lindex $pins 0] isOutputSignal]} {
      set pins [lrange $pins 1 end]
      set points [lrange $points 1 end]
    }
    lassign $pins output load
    if {$output eq "" || $load eq "" || $output eq "NULL" || $load eq "NULL"} continue
    set register [$output getInst]
    if {![[$register getMaster] isSequential] || [string match ICG* [[$register getMaster] getName]]} continue
    if {![$output isOutputSignal] || [$load getNet] ne [$output getNet]} continue
    dict set critical [$output getNet] $load 1
    dict set instances [$output getNet] [[get_property [lindex $points 0] pin] instance]
  }

  set clones {}
  set skipped {}
  dict for {net loads} $critical {
    if {[llength $clones] >= $max_clones} break
    set output {}
    set others {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      } elseif {![dict exists $loads $term]} {
        lappend others $term
      }
    }
    if {![llength $others] && ![llength [$net getBTerms]]} {
      if {[dict size $loads] < 4} {
        dict incr skipped "few loads"
        continue
      }
      set loads [far_half $output [dict keys $loads]]
    }
    set register [$output getInst]
    set total [expr {[llength [$net getITerms]] - 1}]
    lassign [$register getLocation] register_x register_y
    set sum_x 0
    set sum_y 0
    dict for {term unused} $loads {
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [dict size $loads]}]
    set y [expr {$sum_y / [dict size $loads]}]
    if {abs($x - $register_x) + abs($y - $register_y) < [ord::microns_to_dbu $min_distance]} {
      dict incr skipped "critical loads near"
      continue
    }

    set data_slack {}
    foreach pin [get_pins -of_objects [dict get $instances $net]] {
      if {[get_property $pin lib_pin_name] eq "D"} { set data_slack [get_property $pin slack_max] }
    }
    if {$data_slack eq "" || $data_slack < $input_slack} {
      dict incr skipped "input path short"
      continue
    }

    set name "[$register getName]_clone"
    set clone [odb::dbInst_create $block [$register getMaster] $name]
    foreach term [$register getITerms] {
      if {[$term getNet] eq "NULL" || [$term isOutputSignal]} continue
      [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
    set clone_net [odb::dbNet_create $block "${name}_net"]
    [$clone findITerm [[$output getMTerm] getName]] connect $clone_net
    dict for {term unused} $loads {
      $term disconnect
      $term connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend clones $clone
    puts [format "clone: %s for %d of %d loads, %.1f um away" [$register getName] [dict size $loads] \
      $total \
      [ord::dbu_to_microns [expr {abs($x - $register_x) + abs($y - $register_y)}]]]
  }
  puts "clone: [llength $clones] registers cloned of [dict size $critical] with critical loads, left:\
    [join [lmap {reason count} $skipped {list $count $reason}] {, }]"
  return $clones
}
