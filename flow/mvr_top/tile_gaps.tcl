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

# Cuts over the tiles' inside
# Inside its edge band the abstract leaves M6 to the tile's supply pins and to its blockage, so a via
# from a top M7 wire there lands on a supply strap or in the blockage. The router took such drops at
# the end of a VSS strap 1.044 um inside the tile, 0.1 um past the band (15 shorts of outcode nets at
# five tiles, top_route_7). The cut layer is blocked over each tile inside the band, except under the
# top's own M7 supply straps and one spacing round them, where the grid's vias to the tile's straps
# stand, so that no blockage overlaps a supply via.
proc block_tile_cuts {master_name cut_name band_um} {
  set block [ord::get_db_block]
  set cut [[ord::get_db_tech] findLayer $cut_name]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} { error "block_tile_cuts: $cut_name is no cut layer" }
  set metal [$cut getUpperLayer]
  set master [[ord::get_db] findMaster $master_name]
  set band [::mvr_top::dbu $band_um]
  set clear [::mvr_top::dbu 0.1]

  # supply shapes on the metal above the cut
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $metal} continue
        lappend straps [list [expr {[$shape xMin] - $clear}] [expr {[$shape yMin] - $clear}] \
          [expr {[$shape xMax] + $clear}] [expr {[$shape yMax] + $clear}]]
      }
    }
  }
  if {![llength $straps]} { error "block_tile_cuts: no supply shape on [$metal getName]" }

  set count 0
  set tiles 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    incr tiles
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $band}]
    set y0 [expr {[$box yMin] + $band}]
    set x1 [expr {[$box xMax] - $band}]
    set y1 [expr {[$box yMax] - $band}]
    # columns between the straps' edges, and in each the heights that no strap covers
    set local {}
    set xs [list $x0 $x1]
    foreach strap $straps {
      lassign $strap a0 b0 a1 b1
      if {$a1 <= $x0 || $a0 >= $x1 || $b1 <= $y0 || $b0 >= $y1} continue
      lappend local $strap
      lappend xs [expr {max($x0, $a0)}] [expr {min($x1, $a1)}]
    }
    set xs [lsort -integer -unique $xs]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set left [lindex $xs $i]
      set right [lindex $xs $i+1]
      set covered {}
      foreach strap $local {
        lassign $strap a0 b0 a1 b1
        if {$a0 <= $left && $a1 >= $right} { lappend covered [list [expr {max($y0, $b0)}] [expr {min($y1, $b1)}]] }
      }
      set y $y0
      foreach span [lsort -integer -index 0 $covered] {
        lassign $span bottom top
        if {$bottom > $y} {
          odb::dbObstruction_create $block $cut $left $y $right $bottom
          incr count
        }
        set y [expr {max($y, $top)}]
      }
      if {$y < $y1} {
        odb::dbObstruction_create $block $cut $left $y $right $y1
        incr count
      }
    }
  }
  if {!$tiles} { error "block_tile_cuts: no instance of $master_name" }
  puts "$master_name: $count $cut_name blockages over $tiles instances inside the [format %.1f $band_um] um edge band"
  return $count
}
