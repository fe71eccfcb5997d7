source flow/common.tcl
load_checkpoint pdn
read_constraints $::env(SDC_FUNC)
load_wire_rc

# timing-driven global placement
# The target density sits ten points above the floorplan's utilization, so repair buffers and
# resized cells still find room nearby.
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getArea]}]
}
set core [$block getCoreArea]
set density [expr {min(0.9, $cell_area / double([$core dx]) / [$core dy] + 0.10)}]
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

estimate_parasitics -placement
check_constraints
report_setup global_place

write_db $build/global_place.odb
