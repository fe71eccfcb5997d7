source [file join [file dirname [info script]] geometry.tcl]

# The resizer's virtual rebuffering in timing-driven mode handles about 45 driver pins a second on
# the top, about 20 minutes for each of its timing updates, so the top is placed routability-driven
# with its cells held to their regions, and timing is left to the place stage's repair.
set timing_driven 0

set block [ord::get_db_block]
set margin $::mvr_top::margin
set channel $::mvr_top::channel

# south band segments: each view's SRAMs and the channels at their ends
set segments {}
foreach inst [$block getInsts] {
  set role [::mvr_top::sram_role $inst]
  if {![llength $role]} continue
  set key [expr {$role eq "desc" ? "desc" : [lindex $role 1]}]
  set box [$inst getBBox]
  set x0 [::mvr_top::um [$box xMin]]
  set x1 [::mvr_top::um [$box xMax]]
  if {[dict exists $segments $key]} {
    lassign [dict get $segments $key] low high
    set x0 [expr {min($x0, $low)}]
    set x1 [expr {max($x1, $high)}]
  }
  dict set segments $key [list $x0 $x1]
}
if {[dict size $segments] != 5} { error "regions: found SRAMs of [dict size $segments] segments, expected 5" }

# Neighbouring segments split at the middle of the gap between their SRAMs, and the end segments
# reach the core edges.
set order [lsort -real -index 1 [lmap {key span} $segments {list $key [lindex $span 0] [lindex $span 1]}]]
set boxes {}
set south_top [expr {$::mvr_top::south - $margin}]
for {set index 0} {$index < [llength $order]} {incr index} {
  lassign [lindex $order $index] key x0 x1
  set west $margin
  set east [expr {$::mvr_top::width - $margin}]
  if {$index > 0} { set west [expr {([lindex $order $index-1 2] + $x0) / 2.0}] }
  if {$index < [llength $order] - 1} { set east [expr {($x1 + [lindex $order $index+1 1]) / 2.0}] }
  dict set boxes $key [list [::mvr_top::snap_down $west $::mvr_top::site] $margin \
    [::mvr_top::snap_down $east $::mvr_top::site] $south_top]
}

# control area: the upper block west of view 3's quad
set control [list $margin [expr {[::mvr_top::row_y 2] - $channel}] \
  [expr {[::mvr_top::column_x 2] - $channel}] [expr {$::mvr_top::height - $margin}]]

# instance groups, matched on the flattened RTL names
# View 2's added distribution stage sits in view 2's segment, so that view 2's inputs leave it east
# of the SRAM row and run north over view 2's own tiles, clear of the lower band's channels.
set regions [list \
  control $control {^(u_input|u_header|u_dist|u_commit_core|u_commit_ring|u_ring_node|u_core_reset|u_ring_reset|mesh_)} \
  view0 [dict get $boxes 0] {^(u_view0|view0_)} \
  view1 [dict get $boxes 1] {^(u_view1|view1_)} \
  view2 [dict get $boxes 2] {^(u_view2|view2_|u_far_stage)} \
  view3 [dict get $boxes 3] {^(u_view3|view3_)} \
  desc [dict get $boxes desc] {^u_desc_unit} \
]

# The placer's own regions (dbRegion with a group) failed here: it counted 30,472 um2 of fixed cells
# in the 30,772 um2 control region and stopped at 749% utilization (GPL-0301). The regions are applied
# after global placement instead, as a guide: each group's cells are mapped linearly from their placed
# extent into their region, keeping their order, and the place stage legalizes them there.
proc apply_regions {} {
  set block [ord::get_db_block]
  set report [open $::build/reports/global_place_regions.rpt w]
  puts $report [format "%-8s %8s %8s %8s %8s %7s" region x0 y0 x1 y1 cells]
  foreach {name box pattern} $::regions {
    lassign [lmap value $box {::mvr_top::dbu $value}] x0 y0 x1 y1
    set members {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
      if {[regexp $pattern [$inst getName]]} { lappend members $inst }
    }
    if {![llength $members]} { error "regions: no instance matches $name ($pattern)" }
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set low_x [tcl::mathfunc::min {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low_x)}]
    set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low_y)}]
    set scale_x [expr {min(1.0, double($x1 - $x0 - 2000) / $span_x)}]
    set scale_y [expr {min(1.0, double($y1 - $y0 - 2000) / $span_y)}]
    set centre_x [expr {($low_x + $span_x / 2.0)}]
    set centre_y [expr {($low_y + $span_y / 2.0)}]
    set target_x [expr {min(max($centre_x, $x0 + 1000 + $scale_x * $span_x / 2.0), $x1 - 1000 - $scale_x * $span_x / 2.0)}]
    set target_y [expr {min(max($centre_y, $y0 + 1000 + $scale_y * $span_y / 2.0), $y1 - 1000 - $scale_y * $span_y / 2.0)}]
    foreach inst $members x $xs y $ys {
      $inst setLocation [expr {round($target_x + ($x - $centre_x) * $scale_x)}] \
        [expr {round($target_y + ($y - $centre_y) * $scale_y)}]
    }
    puts $report [format "%-8s %8.2f %8.2f %8.2f %8.2f %7d" $name {*}$box [llength $members]]
  }
  close $report
}
