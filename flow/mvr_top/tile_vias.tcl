# M6 to M7 supply vias landing on each tile's M6 pins, per net; a tile without any on either net is
# cut off from the mesh, which is the failure that the M7 strap pairs are there to prevent
set block [ord::get_db_block]
set report [open $::env(BUILD_DIR)/reports/pdn_tile_vias.rpt w]
puts $report [format "%-16s %8s %8s" tile VDD VSS]
set starved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mvr_tile"} continue
  set box [$inst getBBox]
  set counts {VDD 0 VSS 0}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} continue
        set via [$shape getBlockVia]
        if {$via eq "NULL"} { set via [$shape getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
        dict incr counts $name
      }
    }
    if {[dict get $counts $name] == 0} { lappend starved "[$inst getName] $name" }
  }
  puts $report [format "%-16s %8d %8d" [$inst getName] [dict get $counts VDD] [dict get $counts VSS]]
}
close $report
if {[llength $starved]} { error "tiles without M6 to M7 supply vias: $starved" }
