set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set top_dir $::env(TOP_DIR)
set block_dir $::env(BLOCK_DIR)
set out $::env(FLAT_DIR)
set top mvr_top
set block mvr_tile
file mkdir $out
set report $out/${mode}_$corner.rpt
set summary $out/${mode}_$corner.txt
foreach path [list $report $summary] {
  if {[file isfile $path]} { file delete $path }
}

# The kit's Liberty puts timing groups on some output pins, which OpenSTA ignores.
suppress_msg 1212

proc fail {message} {
  error "flat timing $::mode $::corner: $message"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} { fail "[lindex $command 0]: $result" }
  return $log
}

proc note {text} {
  set file [open $::summary a]
  puts $file $text
  close $file
  puts $text
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc read_parasitics {args} {
  set log [capture [list read_spef {*}$args]]
  set warnings [regexp -all -inline -line {^Warning.*$} $log]
  if {[llength $warnings]} {
    fail "[lindex $args end] gave [llength $warnings] warnings, first\n[lindex $warnings 0]"
  }
}

proc drives_load {name} {
  set pin [lindex [get_pins -quiet $name] 0]
  if {$pin ne ""} {
    set net [$pin net]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [lindex [get_nets -quiet $name] 0]
  } else {
    fail "report_parasitic_annotation lists $name, which is neither a pin nor a port"
  }
  if {$net eq "" || $net eq "NULL"} { return 0 }
  set pins [$net pin_iterator]
  set found 0
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { set found 1 }
  }
  $pins finish
  return $found
}

# inputs
set inputs [list $top_dir/final.v $top_dir/final.spef $block_dir/final.v $block_dir/final.spef $sdc]
foreach path [concat $inputs $::env(LIBS)] {
  if {![file readable $path]} { fail "$path is missing" }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# The top connects whole buses to the block. A block netlist that declares every bit of a bus as a port
# of its own (\in_data[0] ) is linked from a run-time copy that declares the buses again. One that
# declares buses (input [63:0] in_data;) is linked as written.
set text [read_text $block_dir/final.v]
if {![regexp -indices "module $block \\((\[^;\]*)\\);" $text header list]} {
  fail "$block_dir/final.v has no module $block"
}
set ports [string range $text {*}$list]
set buses {}
foreach entry [split $ports ,] {
  set entry [string trim $entry]
  if {[regexp {^\\(\w+)\[(\d+)\]$} $entry -> base bit]} { dict lappend buses $base $bit }
}
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+\[\d+:\d+\]\s+(\w+)\s*;} \
  [string range $text [lindex $header 1] end]]
set bus_ports [dict values $declarations]
if {[dict size $buses] && [llength $bus_ports]} {
  fail "$block_dir/final.v declares both bit ports ([lindex [dict keys $buses] 0]) and bus ports\
    ([lindex $bus_ports 0])"
}
if {![dict size $buses] && ![llength $bus_ports]} {
  fail "$block_dir/final.v declares no bus ports and no bit ports of a bus"
}

if {[llength $bus_ports]} {
  set netlist $block_dir/final.v
} else {
  set bus_ports [dict keys $buses]
  set renames {}
  set declared {}
  set names {}
  foreach entry [split $ports ,] {
    set entry [string trim $entry]
    if {[regexp {^\\(\w+)\[(\d+)\]$} $entry -> base bit]} {
      lappend renames "\\$base\[$bit\] " "$base\[$bit\] "
      if {$base ni $names} { lappend names $base }
    } else {
      lappend names $entry
    }
  }
  set lines {}
  foreach line [split [string replace $text {*}$header "module $block ([join $names {, }]);"] \n] {
    if {[regexp {^\s*(input|output|inout)\s+\\(\w+)\[\d+\]\s*;} $line -> direction base]} {
      if {$base in $declared} continue
      lappend declared $base
      set bits [dict get $buses $base]
      set msb [tcl::mathfunc::max {*}$bits]
      if {[llength [lsort -unique $bits]] != $msb + 1 || [tcl::mathfunc::min {*}$bits] != 0} {
        fail "bus $base of $block has bits [lsort -integer $bits], not $msb down to 0"
      }
      set line "  $direction \[$msb:0\] $base;"
    }
    lappend lines $line
  }
  if {[llength $declared] != [dict size $buses]} {
    fail "$block_dir/final.v declares [llength $declared] of its [dict size $buses] bus ports"
  }
  set netlist $out/${block}_buses.v
  set file [open $netlist w]
  puts -nonewline $file [string map $renames [join $lines \n]]
  close $file
}
unset text

# The block's parasitics may name the bus bits with escaped brackets (in_data\[0\]), which bus bits do
# not match, so a copy is read with those names rewritten. A name counts only where it starts a word,
# so that an inner net whose name ends in a port's name keeps it.
set pattern "(^|\\s)([join $bus_ports |])\\\\\\\[(\\d+)\\\\\\\]"
set count [regsub -all -line $pattern [read_text $block_dir/final.spef] {\1\2[\3]} text]
if {!$count && ![regexp -line "(^|\\s)([join $bus_ports |])\\\[\\d+\\\]" $text]} {
  fail "$block_dir/final.spef names none of the bus ports of $block"
}
set parasitics $block_dir/final.spef
if {$count} {
  set parasitics $out/${block}_buses.spef
  set file [open $parasitics w]
  puts -nonewline $file $text
  close $file
}
unset text

# link
set log [capture [list read_verilog $netlist]]
append log [capture [list read_verilog $top_dir/final.v]]
append log [capture [list link_design $top]]
foreach line [split $log \n] {
  if {[regexp {port (\S+) not found} $line]} { fail "link: $line" }
}
# A cell without Liberty is accepted only when none of its instances has a pin: the tap cells and fillers.
foreach {-> cell} [regexp -all -inline {module (\S+) not found} $log] {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $cell"]
  if {[llength [get_pins -quiet -of_objects $instances]]} {
    fail "link: $cell has no Liberty and its instances have pins"
  }
}
set copies [get_cells -quiet -filter "ref_name == $block" *]
if {![llength $copies]} { fail "$top instantiates no $block" }
note "flat timing, mode $mode, corner $corner: $top with [llength $copies] copies of $block"

# parasitics, the top's and the block's under each copy
# The top's parasitics may name the copies' pins with escaped brackets too (u_tile_v0_s0:in_data\[0\]),
# and so the top's own ports where its netlist declares buses.
set pattern ":([join $bus_ports |])\\\\\\\[(\\d+)\\\\\\\]"
set top_parasitics $top_dir/final.spef
set count [regsub -all $pattern [read_text $top_parasitics] {:\1[\2]} text]
set top_ports [lmap {-> name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+\[\d+:\d+\]\s+(\w+)\s*;} \
  [read_text $top_dir/final.v]] { set name }]
if {[llength $top_ports]} {
  set pattern "(^|\\s)([join $top_ports |])\\\\\\\[(\\d+)\\\\\\\]"
  incr count [regsub -all -line $pattern $text {\1\2[\3]} text]
}
if {$count} {
  set top_parasitics $out/${top}_pins.spef
  set file [open $top_parasitics w]
  puts -nonewline $file $text
  close $file
}
unset text
# OpenSTA joins the pieces of a net that crosses a copy's edge when the top's parasitics come first and
# the block's after them. Reading the top's alone again drops the joined network, and a driver inside a
# copy then sees its pins' load alone: 1.5 fF and no wire delay on u_tile_v2_s2's tri_out_record[31]
# into the top, against 9.9 fF and 8.8 ps in the top's own timing on top_route_7. So the parasitics are
# always read whole and in this order.
proc read_all_parasitics {} {
  read_parasitics $::top_parasitics
  foreach copy $::copies {
    read_parasitics -path [get_full_name $copy] $::parasitics
  }
}
read_all_parasitics

# Constraints with the tree built, so that the clocks are propagated and the port delays count from the
# mean arrival. Flat, that mean takes in the block's registers, which the top's own sign-off leaves out.
set ::clock_tree_built 1
set log [capture [list read_sdc $sdc]]
set missing [regexp -all -inline -line {^.*not found.*$} $log]
if {[llength $missing]} { fail "$sdc names objects that do not exist:\n[join $missing \n]" }
# set_load after read_spef is not timed until the parasitics are read again, and annotation is checked on
# what the analysis then reads.
read_all_parasitics
# Every driver that reaches a load must be annotated. Outputs that drive no net (the clock tree's dummy
# loads) are listed by the report too, and are left out.
set log [capture {report_parasitic_annotation -report_unannotated}]
set counts {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$}
set lists [regexp -inline $counts $log]
if {![llength $lists]} { fail "report_parasitic_annotation gave no driver counts" }
lassign $lists -> unannotated_count unannotated_list partial_count partial_list
set unannotated {}
foreach line [split $unannotated_list \n] {
  set name [string trim $line]
  if {$name ne "" && [drives_load $name]} { lappend unannotated $name }
}
note "parasitics: $unannotated_count drivers unannotated, [llength $unannotated] of them with loads,\
  and $partial_count partially annotated"
if {[llength $unannotated] || $partial_count} {
  set first [lindex [concat $unannotated [string trim $partial_list]] 0]
  fail "the parasitics miss [llength $unannotated] drivers with loads and part of $partial_count,\
    first $first"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lmap key [array names ::clock_arrival::chosen $name,*] { lindex [split $key ,] 1 }]
  if {![llength $reference]} { fail "the port delays of $name do not count from its tree" }
  set mean [format %.1f [mean_clock_arrival $name]]
  note "clock $name: mean arrival $mean ps, port reference [join $reference]"
}
# Shift mode holds every functional data input constant, so unconstrained endpoints are left to the
# levels' own sign-off. An unclocked register would drop out of the analysis unseen.
set log [string trim [capture {check_setup -verbose -no_clock -loops}]]
if {$log ne ""} { fail "check_setup is not clean: [lindex [split $log \n] 0]" }

# slack
set failed {}
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  note "$label: worst [ps $worst] ps, total negative [ps $total] ps, $count failing endpoints"
  if {$worst < 0} { lappend failed "$label [ps $worst] ps" }
}
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format end >> $report
  report_checks -path_delay $side -fields {slew cap input fanout} -digits 1 >> $report
}

# paths across a boundary of a copy: top to block, block to top and block to block
set boundary [get_pins -of_objects $copies]
foreach {side label} {max setup min hold} {
  note "\nworst $label paths across a $block boundary"
  note [format "%9s  %-60s  %s" "slack ps" startpoint endpoint]
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1]
  foreach path $paths {
    note [format "%9.1f  %-60s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $side -through $boundary -fields {slew cap input fanout} -digits 1 >> $report
}

# OpenSTA drops a report that it cannot write without an error: a full disk once left the shift SS
# report empty while the summary was complete.
set written [expr {[file isfile $report] ? [regexp -all {slack \((MET|VIOLATED)\)} [read_text $report]] : 0}]
if {$written < 4} { fail "the path report $report holds $written of at least 4 paths" }

if {[llength $failed]} { fail "negative slack: [join $failed {, }]" }
note "\nflat timing $mode $corner: passed"
