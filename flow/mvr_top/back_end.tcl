source [file join [file dirname [info script]] geometry.tcl]

# repair buffers over the tiles
# Repair and the tree builder place a buffer on the straight path of its net, often over a tile. The
# legalizer would move it to the nearest free site, mostly sideways into a channel, so the wire would
# cross the tile east to west. Each such buffer is moved north or south instead, to the middle of the
# nearest channel or strip along the tile's edge, as the place stage does.
proc place_repair_buffers {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mvr_tile"} { lappend tiles [$inst getBBox] }
  }
  set notch_x [::mvr_top::dbu $::mvr_top::notch_x]
  set notch_y [::mvr_top::dbu $::mvr_top::notch_y]
  set channel [::mvr_top::dbu $::mvr_top::channel]
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach tile $tiles {
      if {$x <= [$tile xMin] || $x >= [$tile xMax] || $y <= [$tile yMin] || $y >= [$tile yMax]} continue
      set gap $channel
      if {[$tile xMax] > $notch_x && [$tile yMax] < $notch_y} {
        set gap [expr {min($channel, $notch_y - [$tile yMax])}]
      }
      if {$y - [$tile yMin] < [$tile yMax] - $y} {
        set target [expr {[$tile yMin] - $channel / 2}]
      } else {
        set target [expr {[$tile yMax] + $gap / 2}]
      }
      lassign [$inst getLocation] left bottom
      $inst setLocation $left [expr {$bottom + $target - $y}]
      incr moved
      break
    }
  }
  puts "repair buffers over the tiles: $moved moved to the channels north or south"
}

# Buffers moved off the tiles start up to 34 um from the nearest row, beyond the legalizer's default
# reach of 500 sites and 100 rows.
proc legalize {} {
  place_repair_buffers
  detailed_placement -max_displacement {1300 200}
}

# core_clk arrivals by group: registers clocked straight from the tree, the registers of each clock
# gate, SRAM and tile clock pins, with the tree depth and how far each gate sits from its registers

proc clock_source {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [list port $depth] }
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source $candidate
        break
      }
    }
    if {$source eq "NULL"} { return [list none $depth] }
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return [list $inst $depth] }
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  return [list none $depth]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc report_clock_groups {stage} {
  set groups {}
  set gate_depths {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [clock_source $iterm] source depth
    set group free
    if {$source ne "port"} {
      set group [$source getName]
      if {![dict exists $gate_depths $group]} {
        set clock_pin [$source findITerm CLK]
        if {$clock_pin eq "NULL"} { error "clock groups: [$source getName] is not a clock gate" }
        dict set gate_depths $group [list $source {*}[clock_source $clock_pin]]
      }
    }
    set box [[$iterm getInst] getBBox]
    dict lappend groups $group [list [get_property $pin arrival_max_rise] $depth \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![dict exists $groups free]} { error "clock groups: no register clocked straight from core_clk" }

  set all {}
  dict for {group members} $groups {
    foreach member $members { lappend all [lindex $member 0] }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

  set path $::build/reports/${stage}_clock_groups.rpt
  set file [open $path w]
  puts $file [format "core_clk at SS, %d registers, mean %.1f ps, %.1f to %.1f ps" [llength $all] $mean \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  puts $file [format "%-58s %5s %8s %8s %8s %6s %8s %8s %7s" group count mean min max levels \
    gate_clk insertion gate_um]
  set gated {}
  set rows {}
  dict for {group members} $groups {
    set arrivals {}
    set depths {}
    set x 0.0
    set y 0.0
    foreach member $members {
      lassign $member arrival depth mx my
      lappend arrivals $arrival
      lappend depths $depth
      set x [expr {$x + $mx}]
      set y [expr {$y + $my}]
    }
    set count [llength $members]
    set group_mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set levels "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
    set gate_clk ""
    set insertion ""
    set distance ""
    if {$group ne "free"} {
      lappend gated {*}$arrivals
      lassign [dict get $gate_depths $group] gate - gate_depth
      set levels "$gate_depth+1+$levels"
      set gate_clk [pin_arrival [$gate findITerm CLK]]
      set insertion [format %.1f [expr {$group_mean - $gate_clk}]]
      set gate_clk [format %.1f $gate_clk]
      set box [$gate getBBox]
      set distance [format %.0f [::mvr_top::um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x / $count)
        + abs(([$box yMin] + [$box yMax]) / 2 - $y / $count)}]]]
    }
    lappend rows [list $group_mean [format "%-58s %5d %8.1f %8.1f %8.1f %6s %8s %8s %7s" $group $count $group_mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $levels $gate_clk $insertion $distance]]
  }
  foreach row [lsort -real -index 0 $rows] { puts $file [lindex $row 1] }

  set free {}
  foreach member [dict get $groups free] { lappend free [lindex $member 0] }
  set summary {}
  foreach {name values} [list free $free gated $gated all $all] {
    if {![llength $values]} continue
    lappend summary [format "%s %d, mean %.1f ps, %.1f to %.1f ps" $name [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # macro clock pins against the registers' mean
  puts $file ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {core_clk clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
      set arrival [pin_arrival $iterm]
      puts $file [format "%-58s %8.1f ps, %6.1f ps ahead of the mean" [$inst getName]/[[$iterm getMTerm] getName] \
        $arrival [expr {$mean - $arrival}]]
    }
  }
  puts $file ""
  puts $file [join $summary \n]
  close $file
  puts "$stage clock groups: [join $summary {; }]"
}

# hold repair with the kit's delay cells
# Every input port's register, and every SRAM input behind the 40 ps lead of its clock, misses hold by
# up to about 110 ps at the top's latency. With buffers alone, repair on top_cts_11's tree stopped at its
# limit of 17,811 cells (RSZ-0060) with -56.8 ps left. The delay cells HB1xp67 to HB4xp67, which the
# general ban on the kit's xp cells bars, are freed for hold repair alone and barred again after it, so
# that setup repair never picks them.
# Repair that may break setup put three HB4xp67 (460 ps at SS) between view0_ready and the fan-out of
# its first gate, which fill_count shares, and setup there fell to -454.1 ps (top_cts_13). Hold is
# therefore repaired first in functional mode and then with the test inputs free, both guarding setup,
# so that the delay goes onto the short branches alone. A last pass without that guard, for the 8
# endpoints left with the test inputs free, put an HB4xp67 (222 ps at SS) behind mesh_valid, and
# mesh_ready fell to -339.2 ps (top_cts_15), so what the guarded passes leave stays. Repair that reaches
# its buffer limit stops the session and leaves no database, so the cells it has inserted are kept and the
# stage goes on to report what is left.
# A last pass repairs the paths between registers to REGISTER_HOLD_MARGIN, with the input ports' hold
# checks set aside, since the routed clock arrivals moved hold by up to 68 ps from this estimate
# (top_route_2) while the port paths, whose delay cells also lengthen setup paths, did not move.
# Routed clocks move the port paths too: mesh_valid to u_input.gap_q[1] left 11.6 ps at the placement
# estimate after this repair, -33.8 ps at the global route's and -22.6 ps on the routed database
# (top_groute_26, top_route_6), where the capture leaf's wires came out 100 ps later than the port's
# reference register. A pass before the last therefore repairs the paths from input ports alone to
# PORT_HOLD_MARGIN, with the hold checks of every path that a register or macro launches set aside,
# and keeps SETUP_MARGIN of setup slack on the paths that it lengthens, so that setup-bound ports such
# as view0_ready take no delay (top_groute_20).
proc repair_top_hold {stage} {
  set cells [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
  if {![llength $cells]} { error "$stage: the kit's HB delay cells are not loaded" }
  unset_dont_use $cells
  set cases {}
  foreach pass {functional free ports registers} {
    set margin $::env(HOLD_MARGIN)
    set guard {}
    if {$pass eq "free"} { set cases [release_test_ports] }
    if {$pass eq "ports"} {
      restore_test_ports $cases
      set cases {}
      set margin $::env(PORT_HOLD_MARGIN)
      set guard [list -setup_margin $::env(SETUP_MARGIN)]
      set_false_path -hold -from [all_registers -clock_pins]
    }
    if {$pass eq "registers"} {
      set margin $::env(REGISTER_HOLD_MARGIN)
      set_false_path -hold -from [all_inputs]
    }
    set status [catch {repair_timing -hold -hold_margin $margin {*}$guard} message options]
    if {$pass eq "ports"} { unset_path_exceptions -hold -from [all_registers -clock_pins] }
    if {$pass eq "registers"} { unset_path_exceptions -hold -from [all_inputs] }
    puts [format "%s: hold after the %s pass %.1f ps" $stage $pass [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    if {$status} {
      if {![string match *RSZ-0060* $message]} {
        if {[llength $cases]} { restore_test_ports $cases }
        apply_dont_use
        return -options $options $message
      }
      puts "$stage: hold repair stopped at its buffer limit (RSZ-0060)"
      break
    }
  }
  if {[llength $cases]} { restore_test_ports $cases }
  apply_dont_use
}
