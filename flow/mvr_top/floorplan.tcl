source [file join [file dirname [info script]] geometry.tcl]

# bounding box of the L
set width $::mvr_top::width
set height $::mvr_top::height
set notch_x $::mvr_top::notch_x
set notch_y $::mvr_top::notch_y
set margin $::mvr_top::margin
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# notch keep-out on every layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set notch [list [::mvr_top::dbu $notch_x] [::mvr_top::dbu $notch_y] [::mvr_top::dbu $width] [::mvr_top::dbu $height]]
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $name] {*}$notch
}
odb::dbBlockage_create $block {*}$notch

# Rows of the upper block end short of the notch. A polygonal die would do this, but the pin placer
# fails on one, so the die stays a rectangle and the rows are cut here. The row under the notch is cut
# too, or its top rail would lie half inside the notch.
set row_end [::mvr_top::dbu [expr {$notch_x - $margin}]]
set row_top [::mvr_top::dbu [expr {$notch_y - $::mvr_top::row}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top || [$box xMax] <= $row_end} continue
  set site [$row getSite]
  set count [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count [$site getWidth]
}

# tiles
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mvr_tile"} continue
  if {![regexp {u_tile_v(\d)_s(\d)$} [$inst getName] -> view slot]} {
    error "mvr_top: tile [$inst getName] has no view and slot in its name"
  }
  lassign [::mvr_top::tile_site $view $slot] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr tiles
}
if {$tiles != 16} { error "mvr_top: found $tiles tiles, expected 16" }

# SRAM row, west to east: views 0, 1, the descriptor RAM, views 3, 2. Within a view the macros pair up
# pin edge to pin edge across a logic channel (vertex and primitive slices of bank 0, then of bank 1),
# so every pin column faces logic and the backs of neighbouring macros abut.
set srams {}
foreach inst [$block getInsts] {
  set role [::mvr_top::sram_role $inst]
  if {[llength $role]} { dict set srams [join $role ""] $inst }
}
if {[dict size $srams] != 17} { error "mvr_top: found [dict size $srams] SRAMs, expected 17" }

set sequence {}
foreach view {0 1 desc 3 2} {
  if {$view eq "desc"} {
    lappend sequence {desc MY} channel
    continue
  }
  lappend sequence [list vslice${view}0 MY] channel [list pslice${view}0 R0] \
    [list pslice${view}1 MY] channel [list vslice${view}1 R0]
}

set used 0.0
set channels 0
foreach item $sequence {
  if {$item eq "channel"} {
    incr channels
  } else {
    set used [expr {$used + [::mvr_top::um [[[dict get $srams [lindex $item 0]] getMaster] getWidth]]}]
  }
}
set sram_channel [::mvr_top::snap_down [expr {($width - 2 * $margin - $used) / $channels}] $::mvr_top::site]
set sram_y [::mvr_top::snap_down [expr {($::mvr_top::south - $::mvr_top::sram_h) / 2.0}] $::mvr_top::row]
set x $margin
foreach item $sequence {
  if {$item eq "channel"} {
    set x [expr {$x + $sram_channel}]
    continue
  }
  set inst [dict get $srams [lindex $item 0]]
  place_macro -macro_name [$inst getName] -location [list [::mvr_top::snap_down $x 0.001] $sram_y] \
    -orientation [lindex $item 1]
  set x [expr {$x + [::mvr_top::um [[$inst getMaster] getWidth]]}]
}
puts [format "mvr_top: die %.3f x %.3f um, notch at (%.3f, %.3f), tile pitch %.3f x %.3f um, SRAM channels %.3f um" \
  $width $height $notch_x $notch_y $::mvr_top::pitch_x $::mvr_top::pitch_y $sram_channel]

source [file join [file dirname [info script]] pins.tcl]
