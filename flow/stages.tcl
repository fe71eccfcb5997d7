# Every tile pipeline stage's worst setup slack lies within this many ps of the slowest stage's.
set stage_spread_limit 60

# Data inputs of each stage's registers: s<n>_* for stage n from 1 up, and the output registers (named
# as their ports) after the last. The input registers (s0_*) take the ports, so their timing is the port
# budget's and not a stage's.
proc stage_endpoints {} {
  set outputs {}
  foreach port [all_outputs] {
    lappend outputs [regsub {\[\d+\]$} [get_name $port] ""]
  }

  set stages {}
  foreach register [all_registers -edge_triggered] {
    set name [get_name $register]
    if {[regexp {(?:^|\.)s(\d+)_} $name -> stage]} {
      if {$stage == 0} continue
      set group s$stage
    } elseif {[regsub {\[\d+\].*$|\$.*$} $name ""] in $outputs} {
      set group out
    } else {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_name $pin] eq "D"} {
        dict lappend stages $group $pin
      }
    }
  }
  return $stages
}

# worst register-to-register setup path of each stage, as {stage slack endpoint registers}
# A stage fed from the tile's inputs is bound by its port budget, so only register launches count.
proc stage_slacks {stages} {
  set launch [all_registers -edge_triggered -clock_pins]
  set rows {}
  foreach group [lsort -dictionary [dict keys $stages]] {
    set paths [find_timing_paths -from $launch -to [dict get $stages $group] -path_delay max \
      -group_path_count 1]
    if {![llength $paths]} {
      puts "stage $group: no register-to-register path"
      continue
    }
    set path [lindex $paths 0]
    lappend rows [list $group [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [llength [dict get $stages $group]]]
  }
  return $rows
}

proc report_stage_slacks {rows} {
  set slowest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  puts "stage  registers  worst slack (ps)  behind slowest  endpoint"
  foreach row $rows {
    lassign $row group slack endpoint count
    puts [format "%-5s  %9d  %16.1f  %14.1f  %s" $group $count $slack [expr {$slack - $slowest}] $endpoint]
  }
}
