# Swap every DFFHQN for the SDFH of the same drive and Vt. Scan enable goes to scan_en, and each
# scan input gets a tie cell of its own until the chains are stitched by location after placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

set count 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  set tie [odb::dbInst_create $block $tie_master scan_tie_$count]
  set tie_net [odb::dbNet_create $block scan_tie_$count]
  [$tie findITerm L] connect $tie_net
  [$scan findITerm SI] connect $tie_net
  incr count
}
puts "scan: $count flip-flops replaced"
