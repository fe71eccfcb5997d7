source flow/common.tcl
source flow/chains.tcl
load_checkpoint global_place
read_constraints $::env(SDC_FUNC)
load_wire_rc

# level settings
set displacement {}
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# electrical repair
estimate_parasitics -placement
# No net takes more than 32 loads, which holds every register to the specification's fanout limit
# after buffering and cloning.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
rebuild_series_chains repair_design
if {[llength [info procs place_repair_buffers]]} {
  place_repair_buffers
}
detailed_placement {*}$displacement
estimate_parasitics -placement
report_setup repair_design
write_db $build/repair_design.odb

# timing repair
repair_timing -setup -setup_margin 0 -repair_tns 100
rebuild_series_chains repair_timing
if {[llength [info procs place_repair_buffers]]} {
  place_repair_buffers
}
detailed_placement {*}$displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_setup place
check_series_chains place

write_db $build/place.odb
