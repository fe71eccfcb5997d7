# Threshold-voltage swaps on a routed database. A swap keeps the cell's footprint, place and pins, so
# the routed wires stand as they are and no net is routed again.

# size, place and connections of every cell
proc cell_footprints {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set found [$inst getName] [list [$master getWidth] [$master getHeight] {*}[$inst getOrigin] \
      [$inst getOrient] $pins]
  }
  return $found
}

proc check_footprints {before} {
  set after [cell_footprints]
  if {[dict size $before] != [dict size $after]} {
    error "eco: the threshold-voltage swaps changed the number of cells"
  }
  dict for {name entry} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} {
      error "eco: the threshold-voltage swaps changed the footprint, place or pins of $name"
    }
  }
}

# the next flavour of a cell in the given order that repair may use, or nothing
# A lib cell's dont_use property does not show set_dont_use, so the list comes from the resizer's report.
# The flow keeps the kit's delay cells (HB*) from repair's choices outside hold repair; with delay_cells
# set, a delay cell that hold repair placed may still change flavour.
proc next_flavour {cell flavours {delay_cells 0}} {
  if {![info exists ::dont_use_cells]} {
    tee -quiet -variable report report_dont_use
    set ::dont_use_cells {}
    foreach line [lrange [split $report \n] 1 end] {
      dict set ::dont_use_cells [string trim $line] 1
    }
  }
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [get_property $cell ref_name] -> base flavour]} {
    return ""
  }
  foreach next [lrange $flavours [lsearch $flavours $flavour]+1 end] {
    set lib_cell [lindex [get_lib_cells -quiet */$base$next] 0]
    if {$lib_cell ne "" && (![dict exists $::dont_use_cells $base$next] || ($delay_cells && [string match HB* $base]))} {
      return $lib_cell
    }
  }
  return ""
}

# Worst hold slack at each cell output, with the test inputs free so that shift paths count too. It is
# taken with the routed parasitics and propagated clocks, before a round of swaps.
proc output_hold_slacks {} {
  set cases [release_test_ports]
  set slacks {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF"} {
      dict set slacks [get_full_name $pin] $slack
    }
  }
  restore_test_ports $cases
  return $slacks
}

# cell outputs on the given paths, by pin name
proc path_drivers {paths} {
  set drivers {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set drivers [get_full_name $pin] $cell
      }
    }
  }
  return $drivers
}

# Every cell that drives a point of the given paths goes to its next faster flavour, unless that output
# has less hold slack than the margin. The paths' pins are collected first, because a swap makes every
# path found before it stale. Returns the number of cells swapped.
proc swap_path_cells {paths hold_slacks margin {delay_cells 0}} {
  return [swap_drivers [path_drivers $paths] $hold_slacks $margin $delay_cells]
}

# the given drivers (output pin name to cell) to their next faster flavour, under the same hold guard
proc swap_drivers {drivers hold_slacks margin {delay_cells 0}} {
  set swapped 0
  dict for {name cell} $drivers {
    if {[dict exists $hold_slacks $name] && [dict get $hold_slacks $name] < $margin} continue
    set faster [next_flavour $cell {R L SL} $delay_cells]
    if {$faster eq ""} continue
    replace_cell $cell $faster
    incr swapped
  }
  return $swapped
}

# drivers of the pins over their maximum slew, by output pin name
proc slew_drivers {} {
  tee -quiet -variable report [list report_check_types -max_slew -violators -max_count 10000]
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: slew over the limit at $name, which is no cell pin, so no swap can mend it"
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set cell [get_cells -quiet -of_objects $driver]
      if {$cell ne ""} { dict set drivers [get_full_name $driver] $cell }
    }
  }
  return $drivers
}

# drivers on hold paths below the target, with the test inputs free and in functional mode
proc hold_path_drivers {target} {
  set cases [release_test_ports]
  set drivers [path_drivers [find_timing_paths -path_delay min -slack_max $target -group_path_count 100]]
  restore_test_ports $cases
  set functional [path_drivers [find_timing_paths -path_delay min -slack_max $target -group_path_count 100]]
  return [dict merge $drivers $functional]
}

# Every cell that drives a point of the given paths goes to its next slower flavour (SLVT to LVT, LVT to
# RVT), unless one of its outputs has less setup slack than the margin. The slack is read again before
# each swap, so that two swaps on one setup path in the same round count against the margin together.
# Returns the number of cells swapped.
proc slow_path_cells {drivers margin} {
  set seen {}
  set swapped 0
  dict for {name cell} $drivers {
    set cell_name [get_full_name $cell]
    if {[dict exists $seen $cell_name]} continue
    dict set seen $cell_name 1
    set slower [next_flavour $cell {SL L R}]
    if {$slower eq ""} continue
    set short 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && ($slack eq "" || $slack < $margin)} {
        set short 1
      }
    }
    if {$short} continue
    replace_cell $cell $slower
    incr swapped
  }
  return $swapped
}
