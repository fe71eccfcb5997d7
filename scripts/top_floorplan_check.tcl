#   make LEVEL=mvr_top checks CHECK_DB=build/mvr_top/place.odb CHECKS=top_floorplan
# The flow's settings come from the environment that make gives the stages.

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc run {} {
  if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    error "no readable database in DB"
  }
  read_db $::env(DB)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne "mvr_top"} { error "$::env(DB) holds no mvr_top" }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]

  # notch: the northeast third of the width by 40% of the height
  set nx [expr {round(2.0 * $width / 3.0)}]
  set ny [expr {round(0.6 * $height)}]
  proc in_notch {x0 y0 x1 y1} {
    upvar nx nx ny ny width width height height
    return [expr {$x1 > $nx && $y1 > $ny && $x0 < $width && $y0 < $height}]
  }
  set notch_um [format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {double($nx) / $dbu}] [expr {double($ny) / $dbu}] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
  puts "notch $notch_um"

  set counts {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "instance [$inst getName] ([[$inst getMaster] getName]) lies in the notch"
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "row [$row getName] reaches into the notch" }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          fail "[$net getName] has a supply shape in the notch at ([expr {double([$box xMin]) / $dbu}],\
            [expr {double([$box yMin]) / $dbu}])"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set op [$decoder next]] != 7} {
        if {$op in {1 2 3 4 5 6}} {
          lassign [$decoder getPoint] x y
          if {$x > $nx && $y > $ny} { fail "[$net getName] is routed in the notch"; break }
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[in_notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "pin [$term getName] lies in the notch" }
      }
    }
  }
  foreach fill [$block getFills] {
    lassign [$fill getRect] x0 y0 x1 y1
    if {[in_notch $x0 $y0 $x1 $y1]} { fail "fill in the notch"; break }
  }

  # notch keep-outs: a routing obstruction on M1 to M9 and a placement blockage over all of it
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $nx && [$box yMin] <= $ny && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} { fail "no routing obstruction on $layer over the notch" }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $nx && [$box yMin] <= $ny && [$box xMax] >= $width && [$box yMax] >= $height} { set blocked 1 }
  }
  if {!$blocked} { fail "no placement blockage over the notch" }

  # macro halos: no row within 2 um of a tile or SRAM
  set halo [expr {2 * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
      set macro [$inst getBBox]
      if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo
          && [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
        fail "row [$row getName] lies within 2 um of [$inst getName]"
      }
    }
  }

  # tiles: 16, east column of each quad mirrored, channels at most 12 um
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mvr_tile"} { lappend tiles $inst }
  }
  if {[llength $tiles] != 16} { error "found [llength $tiles] tiles, expected 16" }
  foreach view {0 1 2 3} {
    set quad {}
    foreach inst $tiles {
      if {[regexp "u_tile_v${view}_s\\d" [$inst getName]]} { lappend quad $inst }
    }
    if {[llength $quad] != 4} { error "view $view has [llength $quad] tiles, expected 4" }
    set xs {}
    foreach inst $quad { lappend xs [[$inst getBBox] xMin] }
    set west [tcl::mathfunc::min {*}$xs]
    foreach inst $quad {
      set expected [expr {[[$inst getBBox] xMin] == $west ? "R0" : "MY"}]
      if {[$inst getOrient] ne $expected} {
        fail "tile [$inst getName] is [$inst getOrient], its quad column needs $expected"
      }
    }
  }
  set limit [expr {12.0 * $dbu}]
  set worst 0
  foreach a $tiles {
    set box_a [$a getBBox]
    foreach b $tiles {
      if {$a eq $b} continue
      set box_b [$b getBBox]
      set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
      set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
      if {$overlap_x > 0 && $overlap_y > 0} { fail "tiles [$a getName] and [$b getName] overlap" }
      # neighbour to the east or to the north, with nothing between
      set gap -1
      if {$overlap_y > 0 && [$box_b xMin] >= [$box_a xMax]} { set gap [expr {[$box_b xMin] - [$box_a xMax]}] }
      if {$overlap_x > 0 && [$box_b yMin] >= [$box_a yMax]} { set gap [expr {[$box_b yMin] - [$box_a yMax]}] }
      if {$gap < 0 || $gap > 3 * $limit} continue
      set worst [expr {max($worst, $gap)}]
      if {$gap > $limit} {
        fail [format "channel between %s and %s is %.3f um" [$a getName] [$b getName] [expr {double($gap) / $dbu}]]
      }
    }
  }
  puts [format "tiles: widest channel %.3f um" [expr {double($worst) / $dbu}]]

  # SRAMs: the pin edge faces a gap, not another macro
  set srams 0
  foreach inst $macros {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    incr srams
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R0 - MX { set edge [$box xMin]; set side -1 }
      MY - R180 { set edge [$box xMax]; set side 1 }
      default { fail "SRAM [$inst getName] is [$inst getOrient], its pins face no channel"; continue }
    }
    set gap [expr {2.0 * $dbu}]
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      if {$side < 0 && [$other_box xMax] <= $edge && [$other_box xMax] > $edge - $gap} {
        fail "SRAM [$inst getName] has its pins against [$other getName]"
      }
      if {$side > 0 && [$other_box xMin] >= $edge && [$other_box xMin] < $edge + $gap} {
        fail "SRAM [$inst getName] has its pins against [$other getName]"
      }
    }
  }
  if {$srams != 17} { error "found $srams SRAMs, expected 17" }

  # ports: edges and layers
  set top_layer M7
  set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  set view_span {}
  foreach view {0 1 2 3} {
    set low $width
    set high 0
    foreach inst $macros {
      set name [$inst getName]
      if {![regexp "u_\[vp\]slice_v${view}_\\d|u_view${view}\\W+(.*\\W)?u_\[vp\]slice_\\d" $name]} continue
      set low [expr {min($low, [[$inst getBBox] xMin])}]
      set high [expr {max($high, [[$inst getBBox] xMax])}]
    }
    dict set view_span $view [list $low $high]
  }
  set ports 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set bpins [$term getBPins]
    if {![llength $bpins]} { fail "port $name has no pin"; continue }
    incr ports
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "port $name is on $layer" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box xMin] <= 0 ? "west" : [$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : [$box xMax] >= $width ? "east" : "inside"}]
    if {[regexp {^view(\d)_} $name -> view]} {
      lassign [dict get $view_span $view] low high
      if {$side ne "south" || $x < $low || $x > $high} { fail "port $name is not on the south edge under view $view's SRAMs" }
    } elseif {[regexp {^scan_(in|out)\\?\[(\d+)\\?\]$} $name -> direction chain] && $chain < 16} {
      # a core chain's ports near the scan input of its tile
      set tile [$block findInst u_tile_v[expr {$chain / 4}]_s[expr {$chain % 4}]]
      if {$tile eq "NULL" || [$tile findITerm scan_in\[0\]] eq "NULL"} { fail "chain $chain has no tile"; continue }
      set pin [[$tile findITerm scan_in\[0\]] getBBox]
      set distance [expr {(abs([$pin xMin] + [$pin xMax] - 2 * $x) + abs([$pin yMin] + [$pin yMax] - 2 * $y)) / 2.0 / $dbu}]
      if {$side eq "inside" || $distance > 250.0} {
        fail [format "port %s is %.1f um from the scan input of %s, more than 250" $name $distance [$tile getName]]
      }
    } elseif {[string match mesh_* $name] || [regexp {^(core|ring)_(clk|rst_n)$|^scan_|^test_mode$} $name]} {
      if {$side ne "west"} { fail "port $name is on the $side edge, not the west" }
    } elseif {[string match ring_* $name]} {
      if {$side ne "north" || $x >= $nx} { fail "port $name is not on the north edge west of the notch" }
    } else {
      fail "port $name has no edge in the floorplan"
    }
  }
  puts "ports: $ports checked"

  # scan chains: every flip-flop a scan flip-flop, and the flow's 17 chains with their ports
  set chains 17
  if {$::env(SCAN_CHAINS) != $chains} { fail "the flow stitches $::env(SCAN_CHAINS) chains, not $chains" }
  set scan_ports {in 0 out 0}
  foreach term [$block getBTerms] {
    if {[regexp {^scan_(in|out)\\?\[\d+\\?\]$} [$term getName] -> direction]} { dict incr scan_ports $direction }
  }
  dict for {direction count} $scan_ports {
    if {$count != $chains} { fail "the top has $count scan_$direction ports, not $chains" }
  }
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      fail "flip-flop [$inst getName] ([[$inst getMaster] getName]) has no scan input"
    }
  }
  puts "scan: $chains chains"

  # signal routing layers, in the flow's settings
  if {$::env(TOP_LAYER) ne $top_layer} { fail "the flow routes signals up to $::env(TOP_LAYER), not $top_layer" }
  set level_layer {$::env(TOP_LAYER)}
  set flow [file join [file dirname [info script]] .. flow]
  set settings 0
  foreach path [glob -directory $flow -tails *.tcl mvr_top/*.tcl] {
    set file [open [file join $flow $path]]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
      set ranges [regexp -all -inline {\-(?:signal|clock)\s+[^\s-]+-(\S+)} $line]
      if {![llength $ranges] || [llength $ranges] != 2 * [regexp -all {\-(signal|clock)\M} $line]} {
        error "flow/$path: cannot read the layer ranges of '[string trim $line]'"
      }
      foreach {-> high} $ranges {
        set layer [[ord::get_db_tech] findLayer $high]
        if {$high ne $level_layer && ($layer eq "NULL" || [$layer getRoutingLevel] > $top_level)} {
          fail "flow/$path: '[string trim $line]' routes above $top_layer"
        }
      }
      incr settings
    }
  }
  if {!$settings} { error "no set_routing_layers in the flow's scripts" }
  puts "layers: $settings layer settings up to $top_layer"

  # signal routing layers, in the database
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 7} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "signal [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }

  # supply: pins on M9 and no shape above it
  # The floorplan's database has no grid yet, and the line says so.
  set supply_pins 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin [$term getName] is on [[$box getTechLayer] getName]" }
        incr supply_pins
      }
    }
  }
  set supply_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        incr supply_shapes
        if {[[$box getTechLayer] getRoutingLevel] > 9} { fail "[$net getName] has a shape above M9" }
      }
    }
  }
  if {$supply_pins || $supply_shapes} {
    puts "supply: $supply_pins pins, $supply_shapes shapes"
  } else {
    puts "supply: no grid in this database, supply pins and shapes not judged"
  }
}

if {[catch run message]} {
  puts "FAIL cannot check: $message"
  exit 1
}
if {[llength $failures]} {
  puts "top floorplan check: [llength $failures] failures"
  exit 1
}
puts "top floorplan check: pass"
exit 0
