# Worst setup slack of each tile pipeline stage from a placed database, with ideal clocks and placement
# parasitics. Every stage's worst slack lies within the spread limit of the slowest stage's.
source flow/common.tcl
source flow/stages.tcl
read_db $::env(DB)
apply_dont_use
read_constraints $::env(SDC_FUNC)
load_wire_rc
estimate_parasitics -placement

set stages [stage_endpoints]
if {![dict size $stages]} {
  error "no s<n>_ registers in $::env(DB)"
}
set rows [stage_slacks $stages]
if {[llength $rows] < 2} {
  error "fewer than two stages with register-to-register paths"
}
report_stage_slacks $rows

set slowest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set failed {}
foreach row $rows {
  if {[lindex $row 1] - $slowest > $stage_spread_limit} {
    lappend failed [lindex $row 0]
  }
}
if {[llength $failed]} {
  error "stages [join $failed {, }] are more than $stage_spread_limit ps faster than the slowest"
}
