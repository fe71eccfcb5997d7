proc square_is_free {x y side shapes} {
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    if {$x0 < $x + $side && $x < $x1 && $y0 < $y + $side && $y < $y1} { return 0 }
  }
  return 1
}

proc block_narrow_gaps {master_name layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]

  # abstract shapes on the layer
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set shapes [concat $obstructions $pins]

  # room for a wire between two of the pins, at the spacing of their width
  set pin_width 0
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set pin_width [expr {max($pin_width, min($x1 - $x0, $y1 - $y0))}]
  }
  set needed [expr {[$layer getWidth] + 2 * [$layer findV55Spacing $pin_width 0]}]
  set overlap [$layer getSpacing]

  # free cells between the shapes' edges
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    lappend xs [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
    lappend ys [expr {max(0, min($height, $y0))}] [expr {max(0, min($height, $y1))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]
  for {set j 0} {$j < $rows} {incr j} {
    set middle_y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    for {set i 0} {$i < $columns} {incr i} {
      set middle_x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set free($i,$j) 1
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x0 < $middle_x && $middle_x < $x1 && $y0 < $middle_y && $middle_y < $y1} {
          set free($i,$j) 0
          break
        }
      }
    }
  }

  # A free cell is narrow when no free square as wide as a wire and its spacing on both sides touches
  # it. Squares may reach past the abstract's outline, where the top is free.
  for {set j 0} {$j < $rows} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys $j+1]
    set anchors_y {}
    foreach y [concat $y0 [expr {$y1 - $needed}] $ys [lmap y $ys {expr {$y - $needed}}]] {
      if {$y > $y0 - $needed && $y < $y1} { lappend anchors_y $y }
    }
    for {set i 0} {$i < $columns} {incr i} {
      set narrow($i,$j) 1
      if {!$free($i,$j)} continue
      set x0 [lindex $xs $i]
      set x1 [lindex $xs $i+1]
      set anchors_x {}
      foreach x [concat $x0 [expr {$x1 - $needed}] $xs [lmap x $xs {expr {$x - $needed}}]] {
        if {$x > $x0 - $needed && $x < $x1} { lappend anchors_x $x }
      }
      foreach x [lsort -integer -unique $anchors_x] {
        foreach y [lsort -integer -unique $anchors_y] {
          if {[square_is_free $x $y $needed $shapes]} { set narrow($i,$j) 0; break }
        }
        if {!$narrow($i,$j)} break
      }
    }
  }

  # narrow cells merged along rows, then rows of the same span
  set gaps {}
  for {set j 0} {$j < $rows} {incr j} {
    set i 0
    while {$i < $columns} {
      if {!$free($i,$j) || !$narrow($i,$j)} { incr i; continue }
      set start $i
      while {$i < $columns && $free($i,$j) && $narrow($i,$j)} { incr i }
      set x0 [lindex $xs $start]
      set x1 [lindex $xs $i]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set last [lindex $gaps end]
      if {[llength $last] && [lindex $last 0] == $x0 && [lindex $last 2] == $x1 && [lindex $last 3] == $y0} {
        set gaps [lreplace $gaps end end [list $x0 [lindex $last 1] $x1 $y1]]
      } else {
        lappend gaps [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # Each blockage reaches one spacing into a neighbouring obstruction, never into a pin, so that it
  # overlaps the abstract's own obstruction instead of abutting it.
  set blockages {}
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    foreach side {west east south north} {
      switch $side {
        west { set strip [list [expr {$x0 - $overlap}] $y0 $x0 $y1] }
        east { set strip [list $x1 $y0 [expr {$x1 + $overlap}] $y1] }
        south { set strip [list $x0 [expr {$y0 - $overlap}] $x1 $y0] }
        north { set strip [list $x0 $y1 $x1 [expr {$y1 + $overlap}]] }
      }
      lassign $strip a0 b0 a1 b1
      set touches_pin 0
      foreach pin $pins {
        lassign $pin p0 q0 p1 q1
        if {$p0 < $a1 && $a0 < $p1 && $q0 < $b1 && $b0 < $q1} { set touches_pin 1; break }
      }
      if {$touches_pin} continue
      switch $side {
        west { set x0 [expr {max(0, $a0)}] }
        east { set x1 [expr {min($width, $a1)}] }
        south { set y0 [expr {max(0, $b0)}] }
        north { set y1 [expr {min($height, $b1)}] }
      }
    }
    lappend blockages [list $x0 $y0 $x1 $y1]
  }

  # blockages of every instance, mirrored with it
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { error "block_narrow_gaps: [$inst getName] is placed $orient" }
    foreach blockage $blockages {
      lassign $blockage x0 y0 x1 y1
      if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      odb::dbObstruction_create $block $layer [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
      incr count
    }
  }
  puts "$master_name: [llength $blockages] narrow $layer_name gaps per instance, $count blockages"
  return $blockages
}
