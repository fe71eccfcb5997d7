source flow/common.tcl
set source $::env(VIEW_SOURCE)
load_checkpoint $source
set corner $::env(CORNER)

# The timing model is written without the driving cell on the ports, so that the level above
# does not count that cell into every arc a second time, and without the output load, which the
# arcs below are measured over and which a later set_load could only raise. Each corner is written in
# a session of its own: with several corners loaded every model gets the slow clock-to-output.
set sdc $build/views_$corner.sdc
set input [open $::env(SDC_FUNC)]
set output [open $sdc w]
foreach line [split [read $input] \n] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $output $line
  }
}
close $input
close $output
# The final database is timed with its tree and extracted wires, an earlier one with ideal clocks and
# placement parasitics. The global-routed database is timed with its tree and the wires of a global
# route run again with that stage's layer settings, so that the top can be built while the tile is
# routed in detail.
if {$source eq "final"} {
  read_clocked_constraints $sdc
  load_wire_rc
  read_spef $build/final.spef
  refresh_port_budgets
} elseif {$source eq "global_route"} {
  read_clocked_constraints $sdc
  load_wire_rc
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.45
  set_global_routing_layer_adjustment M4-$::env(TOP_LAYER) 0.2
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  refresh_port_budgets
} else {
  read_constraints $sdc
  load_wire_rc
  estimate_parasitics -placement
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path.tmp w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.tmp $path
}

# The netlist's bit ports carry escaped names (in_data\[0\]), which the writers copy. The level above
# connects buses, so every bit is renamed to in_data[0] and, in the Liberty, grouped into its bus.
proc unescape {text} {
  return [string map [list "\\\[" "\[" "\\\]" "\]"] $text]
}

# timing model
set raw $build/${level}_${corner}_bits.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $raw
set lines [split [unescape [read_text $raw]] \n]

set head {}
set cell_head {}
set tail {}
set pins {}
set pin {}
set part head
foreach line $lines {
  if {$part eq "head" && [regexp {^  cell\s*\(} $line]} {
    set part cell
  }
  if {$part eq "cell" && [regexp {^    pin\("([^"]+)"\)\s*\{$} $line -> name]} {
    set part pin
    set pin [list $name]
    continue
  }
  if {$part eq "pin"} {
    if {$line eq "    \}"} {
      lappend pins $pin
      set part cell
    } else {
      lappend pin $line
    }
    continue
  }
  if {$part eq "cell" && $line eq "  \}"} {
    set part tail
  }
  switch $part {
    head { lappend head $line }
    cell { lappend cell_head $line }
    tail { lappend tail $line }
  }
}
if {$part ne "tail" || ![llength $pins]} {
  error "views: $raw does not have the expected cell and pin groups"
}

# A netlist with bus ports gets bus types and empty bus groups from the writer, beside the bit pins. They
# are dropped, since the buses are built again below with their pins inside.
proc drop_groups {lines pattern} {
  set kept {}
  set skip ""
  foreach line $lines {
    if {$skip ne ""} {
      if {$line eq $skip} { set skip "" }
      continue
    }
    if {[regexp $pattern $line -> indent]} {
      set skip "$indent\}"
      continue
    }
    lappend kept $line
  }
  if {$skip ne ""} { error "views: an unterminated group in $::raw" }
  return $kept
}
set head [drop_groups $head {^(\s*)type\s*\(\s*"?\w+"?\s*\)\s*\{\s*$}]
set cell_head [drop_groups $cell_head {^(\s*)bus\s*\(\s*"?\w+"?\s*\)\s*\{\s*$}]

# clock-to-output arcs
# The writer's clock-to-output tables lay 14 to 32 ps above the tile's earliest paths at FF and up to
# 41 ps above its latest at SS (tile_route_11; tri_out_record[31] at FF: 221 ps at 8 fF, against 193 ps
# on its path). The top repairs and signs off hold on the FF view, so hold out of the tiles failed only
# in flat timing. Each table is written again from the tile's own timing at the table's loads, without
# derates, which the level above applies: the earliest path in the hold corner's view, with a sharp
# clock edge at the tile's pin, and the latest path in the other views, with 60 ps of clock slew there.
set early [expr {$corner eq $::env(HOLD_CORNER)}]
set delay [expr {$early ? "min" : "max"}]
unset_timing_derate

proc arc_port {body} {
  set related ""
  foreach line $body {
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
    if {[regexp {timing_type\s*:\s*rising_edge} $line]} { return $related }
  }
  return ""
}

set loads {}
set arc_ports {}
set arc_clocks {}
foreach pin $pins {
  set related [arc_port [lrange $pin 1 end]]
  if {$related eq ""} continue
  lappend arc_ports [lindex $pin 0]
  lappend arc_clocks $related
  foreach line $pin {
    if {[regexp {index_1\s*\("([^"]+)"\)} $line -> values]} {
      foreach value [split $values ,] { lappend loads [string trim $value] }
    }
  }
}
set loads [lsort -real -unique $loads]
set_input_transition [expr {$early ? 0 : 60}] [get_ports [lsort -unique $arc_clocks]]

proc port_arrival {port transition delay} {
  set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { error "views: no timed path to $port" }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

set arrivals {}
foreach load $loads {
  set_load $load [get_ports $arc_ports]
  foreach port $arc_ports {
    foreach transition {rise fall} {
      dict set arrivals $port $transition $load [port_arrival $port $transition $delay]
    }
  }
}

set shifts {}
set pins [lmap pin $pins {
  set name [lindex $pin 0]
  if {$name ni $arc_ports} { set pin } else {
    set rewritten {}
    set table ""
    set index {}
    foreach line $pin {
      if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> table]} {
      } elseif {[regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
        set table ""
      } elseif {[regexp {index_1\s*\("([^"]+)"\)} $line -> values]} {
        set index [lmap value [split $values ,] {string trim $value}]
      } elseif {$table ne "" && [regexp {^(\s*)values\s*\("([^"]+)"\)(.*)$} $line -> indent values rest]} {
        set old [lmap value [split $values ,] {string trim $value}]
        set new [lmap load $index {dict get $arrivals $name $table $load}]
        foreach before $old after $new { lappend shifts [expr {$after - $before}] }
        set line "${indent}values(\"[join [lmap value $new {format %.5f $value}] ,]\")$rest"
        set table ""
      }
      lappend rewritten $line
    }
    set rewritten
  }
}]
if {![llength $shifts]} { error "views: no clock-to-output table found in $raw" }
puts [format "views: %d clock-to-output arcs set to the %s paths, change %.1f to %.1f ps" \
  [llength $arc_ports] [expr {$early ? "earliest" : "latest"}] \
  [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]

# Outputs that the level ties to a constant (scan outputs before the chains are stitched) carry
# the tie cell's function, so that the level above sees a constant and not an unclocked pin.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set constants {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
  set invert 0
  set iterm [driver [$term getNet]]
  while {$iterm ne "NULL"} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master] || [string match TIEHI* $master]} {
      set value [expr {[string match TIEHI* $master] ^ $invert}]
      dict set constants [unescape [$term getName]] $value
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} break
    if {[string match INV* $master]} { set invert [expr {!$invert}] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set iterm [driver [$input getNet]]
  }
}
set pins [lmap pin $pins {
  set name [lindex $pin 0]
  if {[dict exists $constants $name]} {
    linsert $pin 2 "      function : \"[dict get $constants $name]\";"
  } else {
    set pin
  }
}]

set buses {}
foreach pin $pins {
  set name [lindex $pin 0]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  }
}

set voltage [lindex [regexp -inline -line {^\s*nom_voltage\s*:\s*([\d.]+)} [join $head \n]] 1]
if {$voltage eq ""} { error "views: $raw gives no nominal voltage" }
set out [lrange $head 0 end]
lappend out "  voltage_map (VDD, $voltage);" "  voltage_map (VSS, 0.0);"
dict for {base bits} $buses {
  set msb [tcl::mathfunc::max {*}$bits]
  if {[llength $bits] != $msb + 1 || [tcl::mathfunc::min {*}$bits] != 0} {
    error "views: bus $base has bits [lsort -integer $bits], not $msb down to 0"
  }
  lappend out "  type (${base}_bus) {" "    base_type : array;" "    data_type : bit;" \
    "    bit_width : [expr {$msb + 1}];" "    bit_from : $msb;" "    bit_to : 0;" "    downto : true;" "  }"
}
lappend out {*}$cell_head
set written {}
foreach pin $pins {
  set name [lindex $pin 0]
  set body [lrange $pin 1 end]
  if {$name in {VDD VSS}} {
    set type [expr {$name eq "VDD" ? "primary_power" : "primary_ground"}]
    lappend out "    pg_pin ($name) {" "      voltage_name : $name;" "      pg_type : $type;" "    }"
    continue
  }
  if {![regexp {^(\w+)\[\d+\]$} $name -> base]} {
    lappend out "    pin(\"$name\") \{" {*}$body "    \}"
    continue
  }
  if {$base in $written} continue
  lappend written $base
  set direction [lindex [regexp -inline -line {direction\s*:\s*(\w+)} [join $body \n]] 1]
  lappend out "    bus($base) \{" "      bus_type : ${base}_bus;" "      direction : $direction;"
  foreach member $pins {
    if {[regexp {^(\w+)\[(\d+)\]$} [lindex $member 0] -> member_base] && $member_base eq $base} {
      lappend out "      pin(\"[lindex $member 0]\") \{"
      foreach line [lrange $member 1 end] { lappend out "  $line" }
      lappend out "      \}"
    }
  }
  lappend out "    \}"
}
lappend out {*}$tail
write_text $build/${level}_$corner.lib [join $out \n]
file delete $raw
puts "views: $level ${corner} Liberty with [dict size $buses] buses and [dict size $constants] constant outputs"

# abstract, written once, from the session of the slow corner
if {$corner ne "SS"} exit

# The tile routes on M1 to M6. The abstract blocks the whole die on M1 to M3, and on M4 to M6 all
# but a band along the edges, where it gives the tile's own wires as they are drawn. There the level
# above can reach a pin without crossing a blockage, and a wire of the pin's net that touches the pin
# becomes part of the pin. On M6 the supply straps are the pins, and the blockage keeps 0.072 um (the
# layer's wide-metal spacing) clear of them, so that the level above can drop its M7 vias on every strap.
# The band is open on M6 too: a top wire that comes down from M7 over the tile to an edge pin needs an
# M6 landing, and with the band blocked on M6 the router took it 1.0 to 1.1 um inside the tile, across
# the blockage (oc_index[33] at u_tile_v2_s3, one of 12 markers on four nets in top_route_6).
set raw $build/${level}_raw.lef
write_abstract_lef $raw
set text [unescape [read_text $raw]]
file delete $raw
set raw $build/${level}_shapes.lef
write_abstract_lef -bloat_factor 0 $raw
set shapes_text [read_text $raw]
file delete $raw

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set clear [expr {round(0.072 * $units)}]
set straps {}
foreach net {VDD VSS} {
  foreach term [[$block findNet $net] getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          error "views: $net pin on [[$box getTechLayer] getName], expected M6"
        }
        lappend straps [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
          [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
      }
    }
  }
}
if {![llength $straps]} { error "views: no supply pin on M6" }

# M6 blockage: west and east of the straps at full height, and the gaps between straps
lassign $die_box die_x0 die_y0 die_x1 die_y1
set strap_x0 [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 0}]]
set strap_x1 [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 2}]]
# The last M5 strap of one net can end short of the other's, so a strap may stop up to one M5 pitch
# before the widest. The M6 blockage fills in beyond its end.
set m6 {}
foreach strap $straps {
  lassign $strap x0 y0 x1 y1
  if {$x0 > $strap_x0} { lappend m6 [list $strap_x0 $y0 $x0 $y1] }
  if {$x1 < $strap_x1} { lappend m6 [list $x1 $y0 $strap_x1 $y1] }
}
if {$strap_x0 > $die_x0} { lappend m6 [list $die_x0 $die_y0 $strap_x0 $die_y1] }
if {$strap_x1 < $die_x1} { lappend m6 [list $strap_x1 $die_y0 $die_x1 $die_y1] }
set y $die_y0
foreach strap [lsort -integer -index 1 $straps] {
  lassign $strap x0 y0 x1 y1
  if {$y0 > $y} { lappend m6 [list $strap_x0 $y $strap_x1 $y0] }
  set y [expr {max($y, $y1)}]
}
if {$y < $die_y1} { lappend m6 [list $strap_x0 $y $strap_x1 $die_y1] }

proc lef_rect {box units} {
  return "      RECT [join [lmap value $box {format %.4f [expr {double($value) / $units}]}] { }] ;"
}

# edge band on M4 and M5
set band [expr {round(1.0 * $units)}]
set inner [list [expr {$die_x0 + $band}] [expr {$die_y0 + $band}] [expr {$die_x1 - $band}] [expr {$die_y1 - $band}]]
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}
proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}]
}

# signal pins on M4 and M5
set pin_boxes {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5}} { error "views: pin [$term getName] on $layer, expected M4 or M5" }
      dict lappend pin_boxes $layer [list [unescape [$term getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

# The drawn shapes come from the abstract written without bloating. A shape in the band that touches
# a pin on its layer is that pin's net and is added to the pin, clipped to the band.
set band_obs [dict create M4 {} M5 {} M6 {}]
set pin_extensions {}
set layer ""
set in_obs 0
foreach line [split $shapes_text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1; continue }
  if {!$in_obs} continue
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
  if {$layer ni {M4 M5 M6}} continue
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} continue
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
  if {[inside $box $inner]} continue
  set owner ""
  if {![dict exists $pin_boxes $layer]} {
    dict lappend band_obs $layer $box
    continue
  }
  foreach pin [dict get $pin_boxes $layer] {
    if {[overlaps $box [lindex $pin 1]]} {
      set owner [lindex $pin 0]
      break
    }
  }
  if {$owner eq ""} {
    dict lappend band_obs $layer $box
    continue
  }
  lassign $box x0 y0 x1 y1
  set clipped [list [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
  if {$x1 - $x0 >= $y1 - $y0} {
    if {$x0 < [lindex $inner 0]} { lset clipped 2 [expr {min($x1, [lindex $inner 0])}] } else { lset clipped 0 [expr {max($x0, [lindex $inner 2])}] }
  } else {
    if {$y0 < [lindex $inner 1]} { lset clipped 3 [expr {min($y1, [lindex $inner 1])}] } else { lset clipped 1 [expr {max($y0, [lindex $inner 3])}] }
  }
  dict lappend pin_extensions $owner [list $layer $clipped]
}
# A placed database has no wires yet; a routed one always has some in the band.
if {!$in_obs} { error "views: the unbloated abstract has no obstructions" }
if {$source eq "final" && ![llength [dict get $band_obs M4]] && ![llength [dict get $band_obs M5]]} {
  error "views: no drawn M4 or M5 shape in the edge band"
}

# pins: each extension goes into its pin's port
set extended 0
dict for {owner extensions} $pin_extensions {
  set pattern "\n  PIN $owner\n"
  set start [string first $pattern $text]
  if {$start < 0} { error "views: the abstract has no pin $owner" }
  set port_end [string first "\n    END\n" $text $start]
  set rects {}
  foreach extension $extensions {
    lassign $extension layer box
    lappend rects "      LAYER $layer ;" [lef_rect $box $units]
  }
  set text "[string range $text 0 $port_end][join $rects \n][string range $text $port_end end]"
  incr extended
}

set obs [list "  OBS"]
foreach layer {M1 M2 M3} {
  lappend obs "    LAYER $layer ;" [lef_rect $die_box $units]
}
foreach layer {M4 M5} {
  lappend obs "    LAYER $layer ;" [lef_rect $inner $units]
  foreach box [dict get $band_obs $layer] {
    lappend obs [lef_rect $box $units]
  }
}
# On M6 the blockage stops at the band, whose drawn shapes stand for the tile's own wires there.
lappend obs "    LAYER M6 ;"
lassign $inner inner_x0 inner_y0 inner_x1 inner_y1
set m6_inner 0
foreach box $m6 {
  lassign $box x0 y0 x1 y1
  set clipped [list [expr {max($x0, $inner_x0)}] [expr {max($y0, $inner_y0)}] \
    [expr {min($x1, $inner_x1)}] [expr {min($y1, $inner_y1)}]]
  lassign $clipped x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} continue
  lappend obs [lef_rect $clipped $units]
  incr m6_inner
}
foreach box [dict get $band_obs M6] {
  lappend obs [lef_rect $box $units]
}
lappend obs "  END"

set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $level\n" $text]
if {$end < 0} { error "views: the abstract has no END $level" }
if {$start < 0} { set start $end }
set text "[string range $text 0 $start][join $obs \n][string range $text $end end]"

# The writer leaves out ORIGIN, which KLayout's DEF reader then takes from the macro's extent for
# mirrored copies, and SYMMETRY, without which the level above may not mirror the tile.
if {![regsub {\n  SIZE [^\n]*\n} $text "\\0  SYMMETRY X Y ;\n" text]} { error "views: the abstract has no SIZE" }
if {![regsub {\n  FOREIGN [^\n]*\n} $text "\\0  ORIGIN 0 0 ;\n" text]} { error "views: the abstract has no FOREIGN" }
write_text $build/$level.lef $text
puts "views: $level abstract with [llength $straps] supply straps, $m6_inner M6 blockages inside the edge band, [llength [dict get $band_obs M4]] M4, [llength [dict get $band_obs M5]] M5 and [llength [dict get $band_obs M6]] M6 shapes in the edge band, and $extended pins extended along their wires"
