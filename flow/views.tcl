source flow/common.tcl
load_checkpoint place

# The timing model is written without the driving cell on the ports, so that the level above
# does not count that cell into every arc a second time.
set sdc $build/views_$::env(CORNER).sdc
set input [open $::env(SDC_FUNC)]
set output [open $sdc w]
foreach line [split [read $input] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $output $line
  }
}
close $input
close $output
read_constraints $sdc
load_wire_rc
estimate_parasitics -placement

write_timing_model -library_name ${level}_$::env(CORNER) -cell_name $level $build/${level}_$::env(CORNER).lib
write_abstract_lef -bloat_occupied_layers $build/$level.lef
