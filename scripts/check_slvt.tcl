# SLVT cells of one level, against the cap of 32% of its cells
set limit 0.32

read_db $::env(DB)
set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    error "cell [$inst getName] has no Vt suffix ([$master getName])"
  }
  dict incr counts $vt
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  error "no standard cells in $::env(DB)"
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "slvt: %d of %d cells (%.1f%%), lvt %d, rvt %d, limit %.0f%%" [dict get $counts SL] $total \
  [expr {100 * $share}] [dict get $counts L] [dict get $counts R] [expr {100 * $limit}]]
if {$share > $limit} {
  error "SLVT share [format %.1f [expr {100 * $share}]]% is over [expr {100 * $limit}]%"
}
