# Overflow of each channel between tiles and of each strip at a band edge, from the global router's
# congestion report. Needs route_log (the router's output) and report (its congestion file).
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set width [::mvr_top::um [$die xMax]]
set height [::mvr_top::um [$die yMax]]

# tile grid from the placed tiles: column edges and row edges
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mvr_tile"} continue
  set box [$inst getBBox]
  dict set columns [::mvr_top::um [$box xMin]] [::mvr_top::um [$box xMax]]
  dict set rows [::mvr_top::um [$box yMin]] [::mvr_top::um [$box yMax]]
}
set column_edges [lsort -real -index 0 [lmap {low high} $columns {list $low $high}]]
set row_edges [lsort -real -index 0 [lmap {low high} $rows {list $low $high}]]
if {[llength $column_edges] != 6 || [llength $row_edges] != 4} {
  error "channel report: expected 6 tile columns and 4 tile rows, found [llength $column_edges] and [llength $row_edges]"
}
set sram_top 0.0
foreach inst [$block getInsts] {
  if {[llength [::mvr_top::sram_role $inst]]} {
    set sram_top [expr {max($sram_top, [::mvr_top::um [[$inst getBBox] yMax]])}]
  }
}
set notch_x $::mvr_top::notch_x
set notch_y $::mvr_top::notch_y

# channels: {name x0 y0 x1 y1}
set channels {}
for {set row 0} {$row < 4} {incr row} {
  lassign [lindex $row_edges $row] bottom top
  for {set column 0} {$column < 5} {incr column} {
    set west [lindex $column_edges $column 1]
    set east [lindex $column_edges [expr {$column + 1}] 0]
    if {$row >= 2 && $column >= 3} continue
    lappend channels [list "row $row, columns $column|[expr {$column + 1}]" $west $bottom $east $top]
  }
}
for {set row 0} {$row < 3} {incr row} {
  set bottom [lindex $row_edges $row 1]
  set top [lindex $row_edges [expr {$row + 1}] 0]
  for {set column 0} {$column < 6} {incr column} {
    lassign [lindex $column_edges $column] west east
    if {$row >= 1 && $column >= 4} continue
    lappend channels [list "column $column, rows $row|[expr {$row + 1}]" $west $bottom $east $top]
  }
}
set first_column [lindex $column_edges 0 0]
set last_column [lindex $column_edges end 1]
set first_row [lindex $row_edges 0 0]
set band_top [lindex $row_edges 1 1]
set upper_top [lindex $row_edges end 1]
lappend channels [list "SRAM row to lower band" 0 $sram_top $width $first_row]
lappend channels [list "under the notch" $notch_x $band_top $width $notch_y]
lappend channels [list "view 3 to the notch" [lindex $column_edges 3 1] $notch_y $notch_x $height]
lappend channels [list "west edge" 0 $first_row $first_column $height]
lappend channels [list "east edge, lower band" $last_column $first_row $width $notch_y]
lappend channels [list "north edge" 0 $upper_top $notch_x $height]

# overflowing gcells from the router's report
set total_overflow -1
if {[regexp -line {^\s*Total\s.*/\s*(\d+)\s*$} $route_log -> total]} { set total_overflow $total }
if {$total_overflow < 0} { error "channel report: no total overflow in the router's output" }
set cells {}
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match direction overflow x0 y0 x1 y1} [regexp -all -inline \
      {violation type:\s*(\w+)[^\n]*\n[^\n]*\n[^\n]*overflow:\s*(\d+)[^\n]*\n[^(]*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend cells [list $overflow [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $direction]
  }
  if {$total_overflow > 0 && ![llength $cells]} { error "channel report: $report lists no overflowing gcell" }
} elseif {$total_overflow > 0} {
  error "channel report: the router overflowed by $total_overflow but wrote no $report"
}

set out [open $build/reports/global_route_channels.rpt w]
puts $out [format "%-30s %9s %9s %9s %9s %9s %9s" channel x0 y0 x1 y1 gcells overflow]
foreach channel $channels {
  lassign $channel name x0 y0 x1 y1
  set count 0
  set sum 0
  foreach cell $cells {
    lassign $cell overflow x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      incr count
      incr sum $overflow
    }
  }
  puts $out [format "%-30s %9.2f %9.2f %9.2f %9.2f %9d %9d" $name $x0 $y0 $x1 $y1 $count $sum]
}
set in_channels 0
foreach cell $cells {
  lassign $cell overflow x y
  foreach channel $channels {
    lassign $channel name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { incr in_channels $overflow; break }
  }
}
set listed 0
foreach cell $cells { incr listed [lindex $cell 0] }

# overflow over the tiles, where the top has M7 alone
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mvr_tile"} continue
  set box [$inst getBBox]
  lappend tile_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {::mvr_top::um $value}]
}
set over_tiles {Horizontal {0 0} Vertical {0 0}}
foreach cell $cells {
  lassign $cell overflow x y direction
  foreach box $tile_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lassign [dict get $over_tiles $direction] count sum
      dict set over_tiles $direction [list [incr count] [incr sum $overflow]]
      break
    }
  }
}
dict for {direction figures} $over_tiles {
  puts $out [format "%-30s %39s %9d %9d" "over the tiles, [string tolower $direction]" "" {*}$figures]
}
# the router lists at most 20,000 gcells, so a congested run is only partly attributed
puts $out "total overflow $total_overflow, listed by the router $listed, in channels and edge strips $in_channels"
close $out
puts "channels: total overflow $total_overflow, listed $listed, $in_channels in channels and edge strips"
