set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# The kit's Liberty puts timing groups on some output pins, which OpenSTA ignores.
suppress_message STA 1212

# slow corner
foreach lib [concat $::env(FLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Cells the flow never picks: the kit's weak xp cells (congestion), flops without a scan twin or with
# an asynchronous reset, latches, and clock gates outside the wrapper.
proc apply_dont_use {} {
  set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG* SDFL*}
  # SLVT is left to timing repair when REPAIR_SLVT is set, under the share check's cap.
  if {![info exists ::env(REPAIR_SLVT)] || !$::env(REPAIR_SLVT)} {
    lappend dont_use *_ASAP7_75t_SL
  }
  set_dont_use [get_lib_cells $dont_use]
}

proc load_checkpoint {name} {
  read_db $::build/$name.odb
  apply_dont_use
}

# wire parasitics and routing layers
# Signals route on M2 up to the level's top layer. A quarter of each layer's capacity is held back
# for the supply straps and the router's detours, as the kit's own setting does.
proc load_wire_rc {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M2-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
}

# A constraint that matches nothing is an error here, not a warning.
proc read_constraints {path} {
  tee -variable log [list read_sdc $path]
  set missing [regexp -all -inline -line {^.*STA-\d+.*not found.*$} $log]
  if {[llength $missing]} {
    error "$path names objects that do not exist:\n[join $missing \n]"
  }
}

# Every endpoint constrained, every register clocked, no loop.
proc check_constraints {} {
  tee -variable log [list check_setup -verbose]
  if {[string trim $log] ne ""} {
    error "check_setup is not clean:\n$log"
  }
}

# Macros placed and fixed, inside the core, on the manufacturing grid and clear of each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed and legal"
}

# Setup at the slow corner, for every clock, into a stage's report.
proc report_setup {stage} {
  set path $::build/reports/${stage}_timing.rpt
  set file [open $path w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    if {[llength $worst]} {
      puts $file "clock $name worst slack [format %.1f [get_property [lindex $worst 0] slack]] ps"
    }
  }
  close $file
  report_worst_slack -max -digits 1 >> $path
  report_tns -digits 1 >> $path
  report_checks -path_delay max -group_path_count 5 -format end >> $path
  report_checks -path_delay max -fields {slew cap input fanout} -digits 1 >> $path
  report_design_area >> $path
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "setup: worst %.1f ps, total %.1f ps" $worst $total]
}
