source [file join [file dirname [info script]] geometry.tcl]

# Tie cells that the tie repair put beside macro pins sit in the macro halos, where there are no rows
# and no rails. They are handed back to the global placer.
set block [ord::get_db_block]
set halo [::mvr_top::dbu 2.5]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
        && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      $inst setPlacementStatus NONE
      incr released
      break
    }
  }
}
puts "mvr_top: $released cells in macro halos released to the placer"

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top logic: rails, M5 and M6 straps, sparse M7 to reach the mesh, M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.5 -pitch 18.0 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default via arrays break the kit's V6 and V8 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins, and M7 pairs close enough that the narrow primitive
# slices get two, since the sparse M7 of the logic grid can miss an 8 um macro. The narrow slices drew
# 10.7 mV of VDD drop with a strap pair every 2.16 um, against about 4.5 mV at the four times wider
# vertex slices of the same power (top_signoff_2), so the pairs stand every 1.08 um.
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32} \
  -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5 -pitch 4.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# tiles: M7 strap pairs across the tile's M6 supply pins, so every tile gets vias whatever its row phase
define_pdn_grid -name tile -macro -cells mvr_tile -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.5 -pitch 9.0 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen

# M7 to M8 vias outside their metal
# The logic grid cuts its M7 straps back at a tile's halo, which leaves the VSS straps below the upper
# tile row 24 to 28 nm inside the M8 strap at y 401.74, and pdngen still puts a row of 32 nm cuts
# there (V7.AUX.1). Those vias are removed. Each strap keeps its vias to M6 and to the M8 strap at its
# other end, which check_power_grid confirms.
set bin [::mvr_top::dbu 10.0]
set removed 0
foreach name {VDD VSS} {
  set metal {}
  set vias {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
          lappend vias $shape
        }
      } elseif {[[$shape getTechLayer] getName] in {M7 M8}} {
        for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
          for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
            dict lappend metal [[$shape getTechLayer] getName],$i,$j $shape
          }
        }
      }
    }
  }
  foreach shape $vias {
    lassign [$shape getViaXY] x y
    set cuts {}
    foreach box [[$shape getBlockVia] getBoxes] {
      if {[[$box getTechLayer] getName] ne "V7"} continue
      lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    set inside 1
    foreach cut $cuts {
      lassign $cut x0 y0 x1 y1
      foreach layer {M7 M8} {
        set found 0
        set key $layer,[expr {$x0 / $bin}],[expr {$y0 / $bin}]
        if {[dict exists $metal $key]} {
          foreach wire [dict get $metal $key] {
            if {[$wire xMin] <= $x0 && [$wire yMin] <= $y0 && [$wire xMax] >= $x1 && [$wire yMax] >= $y1} {
              set found 1
              break
            }
          }
        }
        if {!$found} { set inside 0 }
      }
    }
    if {!$inside} {
      puts "mvr_top: $name V7 via at ([::mvr_top::um $x], [::mvr_top::um $y]) lies outside its M7 or M8, removed"
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "mvr_top: $removed M7 to M8 vias removed"

source [file join [file dirname [info script]] tile_vias.tcl]
source [file join [file dirname [info script]] bumps.tcl]
