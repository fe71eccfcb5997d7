# Worst setup slack of each tile pipeline stage from a placed database. A stage is the logic that
# ends on its registers: s<n>_* for stage n from 1 up, and the output registers (named as their ports)
# after the last. Every stage's worst slack lies within 60 ps of the slowest stage's. The input
# registers (s0_*) take the ports, so their timing is the port budget's and not a stage's.
set spread_limit 60

source flow/common.tcl
read_db $::env(DB)
apply_dont_use
read_constraints $::env(SDC_FUNC)
load_wire_rc
estimate_parasitics -placement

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
if {![dict size $stages]} {
  error "no s<n>_ registers in $::env(DB)"
}

# register-to-register paths only: a stage fed from the tile's inputs is bound by its port budget
set launch [all_registers -edge_triggered -clock_pins]
set rows {}
foreach group [lsort -dictionary [dict keys $stages]] {
  set paths [find_timing_paths -from $launch -to [dict get $stages $group] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "stage $group: no register-to-register path"
    continue
  }
  set path [lindex $paths 0]
  lappend rows [list $group [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [llength [dict get $stages $group]]]
}
if {[llength $rows] < 2} {
  error "fewer than two stages with register-to-register paths"
}

set slowest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
puts "stage  registers  worst slack (ps)  behind slowest  endpoint"
set failed {}
foreach row $rows {
  lassign $row group slack endpoint count
  set gap [expr {$slack - $slowest}]
  puts [format "%-5s  %9d  %16.1f  %14.1f  %s" $group $count $slack $gap $endpoint]
  if {$gap > $spread_limit} {
    lappend failed $group
  }
}
if {[llength $failed]} {
  error "stages [join $failed {, }] are more than $spread_limit ps faster than the slowest"
}
