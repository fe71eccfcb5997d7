set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size
# The core is sized for 60% utilization from the cell area after scan replacement, at 1.28 height over
# width. Width steps of 0.432 um keep the site (0.054) and the M5 pitch (0.048) on whole numbers.
set utilization 0.60
set aspect 1.28
set margin 1.08
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$cell_area / $utilization}]
set width [expr {ceil(sqrt($core_area / $aspect) / 0.432) * 0.432}]
set height [expr {ceil($core_area / $width / 0.54) * 0.54}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $width $height [expr {100.0 * $cell_area / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl

# Ports matching the patterns, in the order of the patterns, each bus from bit 0 up.
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && $name ni $names} {
        regexp {\[(\d+)\]$} $name -> bit
        lappend group [list [regsub {\[\d+\]$} $name ""] [expr {[info exists bit] ? $bit : -1}] $name]
        unset -nocomplain bit
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $group]] {
      lappend names [lindex $entry 2]
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# Spread ports evenly over the part of an edge between two fractions of its length, west to east on
# the north and south edges and south to north on the east edge, on tracks at most ten apart.
proc place_edge {edge names from to} {
  lassign [list $::die_width $::die_height] width height
  if {$edge in {north south}} {
    lassign {M5 0.012 0.048 {0.024 0.192}} layer offset pitch size
    set length $width
  } else {
    lassign {M4 0.012 0.048 {0.192 0.024}} layer offset pitch size
    set length $height
  }
  set span [expr {($to - $from) * $length}]
  set step [expr {min(10, int($span / [llength $names] / $pitch))}]
  if {$step < 2} {
    error "$edge edge: [llength $names] ports do not fit between $from and $to"
  }
  set used [expr {$step * $pitch * ([llength $names] - 1)}]
  set start [expr {$from * $length + ($span - $used) / 2}]
  set track [expr {$offset + ceil(($start - $offset) / $pitch) * $pitch}]
  foreach name $names {
    set location [dict get {north {$track $height} south {$track 0} east {$width $track}} $edge]
    place_pin -pin_name $name -layer $layer -pin_size $size -location [subst $location] \
      -force_to_die_boundary -placed_status
    set track [expr {$track + $step * $pitch}]
  }
}

# north edge: operands, clock and test at the center, constants and triangles
place_edge north [ports {in_valid in_word in_set in_bank in_index* in_data*}] 0.02 0.45
place_edge north [ports {scan_in* scan_en rst_n core_clk test_mode scan_out*}] 0.45 0.55
place_edge north [ports {k_valid k_set k_select* k_data*}] 0.55 0.73
place_edge north [ports {tri_in_valid tri_in_bank tri_in_count* tri_in_number* tri_in_index*}] 0.73 0.98

# south edge: vertex and triangle results
place_edge south [ports {vtx_out_valid vtx_out_word vtx_out_data*}] 0.02 0.64
place_edge south [ports {tri_out_valid tri_out_keep tri_out_record*}] 0.66 0.98

# east edge: outcode out near the end of the vertex lane, outcode in per slot
place_edge east [ports {oc_out_valid oc_out_bank oc_out_index* oc_out_code*}] 0.05 0.28
set slot_pins {}
for {set slot 0} {$slot < [llength [ports oc_in_valid*]]} {incr slot} {
  lappend slot_pins oc_in_valid\[$slot\] oc_in_bank\[$slot\]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend slot_pins oc_in_index\[[expr {6 * $slot + $bit}]\]
  }
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend slot_pins oc_in_code\[[expr {7 * $slot + $bit}]\]
  }
}
place_edge east $slot_pins 0.32 0.95
