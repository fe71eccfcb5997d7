source flow/common.tcl
load_checkpoint global_place
read_constraints $::env(SDC_FUNC)
load_wire_rc
estimate_parasitics -placement

# electrical repair
# No net takes more than 32 loads, which holds every register to the specification's fanout limit
# after buffering and cloning.
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
write_db $build/repair_design.odb

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_constraints
report_setup place

write_db $build/place.odb
