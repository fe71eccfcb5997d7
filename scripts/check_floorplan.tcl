# The flow's settings are read from the environment that make gives the stages, so the check runs under
# make with LEVEL=mvr_tile.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core area] == 0} {
  error "$::env(DB) has no core area"
}

# aspect and utilization
# Utilization counts standard cells and taps over the core, fill left out. The core is sized for 60%
# at synthesis, and repair and buffering may add up to ten points.
set aspect_limit 2.0
set utilization_range {0.55 0.70}
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "cell [$inst getName] is not placed"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  incr cells
}
if {$cells == 0} {
  error "no standard cells in $::env(DB)"
}
set utilization [expr {$cell_area / [$core area]}]

puts [format "floorplan: die %.3f x %.3f um, aspect %.2f, %d cells, utilization %.1f%%" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect $cells [expr {100 * $utilization}]]
if {$aspect > $aspect_limit} {
  error "aspect [format %.2f $aspect] is beyond 1:$aspect_limit"
}
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  error "utilization [format %.1f [expr {100 * $utilization}]]% is outside [expr {100 * $low}]% to [expr {100 * $high}]%"
}

# core margin
# The edge band of the tile's abstract holds only pins and the wires to them, so no row may reach into
# the margin between the core and the die edge.
set core_margin 1.08
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set narrowest [tcl::mathfunc::min {*}$margins]
if {$narrowest < round($core_margin * $dbu)} {
  error "core margin [format %.3f [expr {double($narrowest) / $dbu}]] um is under $core_margin um"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "row [$row getName] reaches outside the core"
  }
}
puts [format "keep-out: core margin %.3f um, %d rows inside the core" [expr {double($narrowest) / $dbu}] \
  [llength [$block getRows]]]

# pin sides
# The specification's pin table: edge, layer, span as fractions of the edge, and the ports in the span.
set pin_table {
  north M5 0.02 0.45 {in_*}
  north M5 0.45 0.55 {scan_* rst_n core_clk test_mode}
  north M5 0.55 0.73 {k_*}
  north M5 0.73 0.98 {tri_in_*}
  south M5 0.02 0.64 {vtx_out_*}
  south M5 0.66 0.98 {tri_out_*}
  east M4 0.05 0.28 {oc_out_*}
  east M4 0.32 0.95 {oc_in_*}
}
set ports 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set entry {}
  foreach {edge layer from to patterns} $pin_table {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set entry [list $edge $layer $from $to]
      }
    }
    if {[llength $entry]} break
  }
  if {![llength $entry]} {
    error "port $name has no edge in the pin table"
  }
  lassign $entry edge layer from to
  set bpins [$term getBPins]
  if {![llength $bpins]} {
    error "port $name has no pin"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south"
    : [$box xMax] >= [$die xMax] ? "east" : [$box xMin] <= [$die xMin] ? "west" : "inside"}]
  if {$side ne $edge} {
    error "port $name is on the $side edge, not the $edge"
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    error "port $name is on [[$box getTechLayer] getName], not $layer"
  }
  if {$edge in {north south}} {
    set position [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]
  } else {
    set position [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / [$die dy]}]
  }
  if {$position < $from || $position > $to} {
    error [format "port %s lies at %.3f of the %s edge, outside %.2f to %.2f" $name $position $edge $from $to]
  }
  incr ports
}
if {$ports == 0} {
  error "no ports in $::env(DB)"
}
puts "pins: $ports ports on their edges"

# routing layers
# The tile routes on M1 to M6, with its supply pins on M6, and leaves M7 and above to the top.
set top_layer M6
if {$::env(TOP_LAYER) ne $top_layer} {
  error "the flow routes signals up to $::env(TOP_LAYER), not $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set flow [file join [file dirname [info script]] .. flow]
set level_layer {$::env(TOP_LAYER)}
set settings 0
foreach path [glob -directory $flow -tails *.tcl mvr_tile/*.tcl] {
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
        error "flow/$path: '[string trim $line]' routes above $top_layer"
      }
    }
    incr settings
  }
}
if {$settings == 0} {
  error "no set_routing_layers in the flow's scripts"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
          error "[$net getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 7} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      error "signal [$net getName] is routed on [$layer getName]"
    }
  }
}
set supply_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $top_layer} {
        error "supply pin [$term getName] is on [[$box getTechLayer] getName], not $top_layer"
      }
      incr supply_pins
    }
  }
}
if {$supply_pins == 0} {
  error "no supply pins in $::env(DB)"
}
puts "layers: $settings layer settings and $supply_pins supply pins up to $top_layer"

# scan chains
# Every flip-flop is a scan flip-flop from the floorplan on, and the tile has four chains, each from
# scan_in[n] to scan_out[n].
set chains 4
if {$::env(SCAN_CHAINS) != $chains} {
  error "the flow stitches $::env(SCAN_CHAINS) chains, not $chains"
}
set scan_ports {in 0 out 0}
foreach term [$block getBTerms] {
  if {[regexp {^scan_(in|out)\\?\[\d+\\?\]$} [$term getName] -> direction]} {
    dict incr scan_ports $direction
  }
}
dict for {direction count} $scan_ports {
  if {$count != $chains} {
    error "the tile has $count scan_${direction} ports, not $chains"
  }
}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    error "flip-flop [$inst getName] ($master) has no scan input"
  }
  if {[string match SDF* $master]} {
    incr flops
  }
}
if {$flops == 0} {
  error "no scan flip-flops in $::env(DB)"
}
puts "scan: $flops scan flip-flops, $chains chains"
