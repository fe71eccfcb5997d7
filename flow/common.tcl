set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)
file mkdir $build/reports

# The kit's Liberty puts timing groups on some output pins, which OpenSTA ignores.
suppress_message STA 1212

# corners
# Most stages read the slow corner alone. A stage that repairs hold names its corners in FLOW_CORNERS,
# the slow one first, with each corner's Liberty in FLOW_LIBS_<corner> and MACRO_LIBS_<corner>.
if {[info exists ::env(FLOW_CORNERS)] && [llength $::env(FLOW_CORNERS)] > 1} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    set macro_libs $::env(MACRO_LIBS)
    if {[info exists ::env(MACRO_LIBS_$corner)]} { set macro_libs $::env(MACRO_LIBS_$corner) }
    foreach lib [concat $::env(FLOW_LIBS_$corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(FLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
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

# Port budgets count from the mean clock arrival once the tree is built, so the constraints are read
# again after the tree and after every change to it.
proc read_clocked_constraints {path} {
  set ::clock_tree_built 1
  set ::clocked_constraints $path
  read_constraints $path
}

# The port budgets count from the register whose clock arrival lies nearest the mean, which the SDC
# measures when it is read. Read before the wires have parasitics, it measures bare clock nets and picks
# another register than sign-off does: on the routed tile one 16 ps earlier, which read +14.5 ps where
# sign-off reads -1.6 ps. So a stage reads its clocked SDC again each time the wires get new parasitics
# (a later reading replaces the port delays, it does not add to them).
proc refresh_port_budgets {} {
  if {[info exists ::clocked_constraints]} {
    read_constraints $::clocked_constraints
  }
}

# Timing, size and clock figures of a stage, into reports/<stage>.rpt and the log. Setup comes from the
# slow corner and hold from the fast one when both are loaded.
proc report_stage {stage} {
  set path $::build/reports/$stage.rpt
  set file [open $path w]
  puts $file "stage $stage, corners [sta::scenes]"
  close $file

  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set cases [release_test_ports]
  set test_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  report_checks -path_delay min -format end -group_path_count 5 >> $path
  restore_test_ports $cases
  report_worst_slack -max -digits 1 >> $path
  report_tns -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_checks -path_delay max -group_path_count 5 -format end >> $path
  report_checks -path_delay min -group_path_count 5 -format end >> $path
  report_checks -path_delay max -fields {slew cap input fanout} -digits 1 >> $path
  report_checks -path_delay min -fields {slew cap input fanout} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path

  set counts {L 0 R 0 SL 0}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
  }
  set slvt [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
  tee -variable area report_design_area
  set utilization [lindex [regexp -inline {([\d.]+)% utilization} $area] 1]

  set skew ""
  set latency ""
  if {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
    tee -variable skew {report_clock_skew -setup -digits 1}
    tee -variable latency {report_clock_latency -digits 1}
    set file [open $path a]
    puts $file $skew
    puts $file $latency
    close $file
  }
  set file [open $path a]
  puts $file $area
  puts $file "cells $cells, SLVT [dict get $counts SL] ([format %.1f $slvt]%)"
  close $file
  puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold with test inputs free %.1f ps,\
    %d cells, utilization %s%%, SLVT %.1f%%" $stage $setup $total $hold $test_hold $cells $utilization $slvt]
}

# Hold is repaired with the test inputs free, so that shift paths (flip-flop to scan input) and
# functional paths are repaired together. Setup from scan_en is then timed at the functional clock,
# which sign-off never does. Those misses are left alone, since hold repair never trades setup for
# hold on any path.
proc release_test_ports {} {
  set file [open $::env(SDC_FUNC)]
  set text [read $file]
  close $file
  set cases {}
  foreach port $::env(TEST_PORTS) {
    if {![regexp "set_case_analysis\\s+(\\S+)\\s+\\\[get_ports $port\\\]" $text -> value]} {
      error "$::env(SDC_FUNC) holds no case value on $port"
    }
    dict set cases $port $value
    unset_case_analysis [get_ports $port]
  }
  return $cases
}

proc restore_test_ports {cases} {
  dict for {port value} $cases {
    set_case_analysis $value [get_ports $port]
  }
}

# With the test inputs free, setup from scan_en is timed at the functional clock and fails by far, and
# hold repair that guards setup then leaves registers behind those paths unrepaired. It therefore may
# break setup, which the functional repair that follows mends with every buffer kept.
proc repair_hold {} {
  set cases [release_test_ports]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
  restore_test_ports $cases
}

# setup again after hold, keeping the hold buffers, then hold for what that sizing took back
proc repair_setup_after_hold {} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
  repair_hold
}

# Extracted parasitics, written once and read for every corner of the session.
# The kit's technology gives its cuts no resistance, so the extractor would count every via as a
# short. They take the resistance of the platform's wire model (set_layer_rc -via, in kilohms).
proc set_via_resistance {} {
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {-> via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} { error "set_via_resistance: no layer $via" }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {!$count} { error "set_via_resistance: $::platform/setRC.tcl gives no via resistance" }
}

proc load_extracted {spef} {
  set_via_resistance
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
  refresh_port_budgets
}

# markers in the detailed router's report
proc count_markers {path} {
  set file [open $path]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}
