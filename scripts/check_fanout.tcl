# Loads on each register output, against the limit of 32. The fanout through buffers and inverters
# is listed beside it for the registers that lead.
set limit 32

read_db $::env(DB)
set block [ord::get_db_block]

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc leaf_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [leaf_loads [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    lappend rows [list [loads $net] [leaf_loads $net] [$inst getName]]
  }
}
if {![llength $rows]} {
  error "no registers in $::env(DB)"
}

set rows [lsort -integer -decreasing -index 0 $rows]
puts "fanout: [llength $rows] register outputs, largest [lindex $rows 0 0] loads, limit $limit"
puts "loads  through buffers  register"
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 14] {
  puts [format "%5d  %15d  %s" {*}$row]
}
set over {}
foreach row $rows {
  if {[lindex $row 0] > $limit} {
    lappend over [lindex $row 2]
  }
}
if {[llength $over]} {
  error "[llength $over] registers drive more than $limit loads: [lrange $over 0 9]"
}
