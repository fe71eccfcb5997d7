source flow/common.tcl

# netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $level
apply_dont_use

# scan flip-flops
source flow/scan_replace.tcl

read_constraints $::env(SDC_FUNC)

# die, rows, tracks, pins and macros of the level
source flow/$level/floorplan.tcl

# well taps
# Taps 25 um apart keep every cell within the kit's 30 um well-tap distance.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# one tie cell per load
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# checks
foreach term [[ord::get_db_block] getBTerms] {
  if {![llength [$term getBPins]] || [[lindex [$term getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no pin"
  }
}
check_macros
check_constraints

write_db $build/floorplan.odb
