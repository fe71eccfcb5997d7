yosys -import

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set threads $::env(NUM_THREADS)

# kit cells and macros as black boxes
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -overwrite $lib
}

# elaboration
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions --threads $threads]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# register outputs
# Each wire that a register drives is marked, so that where a register bit also goes by another name
# (an alias, a port of a submodule), the RTL register's name is the one kept.
yosys {select -set registers t:$*dff* %co:+[Q] w:* %i}
yosys setattr -set register_output 1 @registers
yosys select -clear

# hardened blocks stay cells of the level above
foreach module $::env(BLACKBOXES) {
  setattr -mod -set keep_hierarchy 1 $module
}

# coarse synthesis, flat
# Booth multipliers and a Kogge-Stone carry network replace the kit's full and half adders, which
# are slow on the multiplier paths at 1 GHz.
synth -top $level -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# hardened block instances
# Flattening prefixes an instance inside a generate block with the block's name
# (gen_slot3.u_tile_v0_s3), so each one is given back its RTL instance name.
foreach module $::env(BLACKBOXES) {
  foreach cell [tee -q -s result.string select -list t:$module] {
    lassign [split $cell /] parent name
    set instance [lindex [split $name .] end]
    if {$instance ne $name} {
      yosys cd $parent
      yosys rename $name $instance
      yosys cd
    }
  }
}

# register names
# Flip-flops take the names of the registers they hold, so that reports and scripts can group them
# by pipeline stage.
splitnets
yosys rename -wire t:*DFF* t:*dff*
opt_clean

# flip-flops: DFFHQNx1 only, since its scan twin SDFHx1 has the same output polarity
set seq_lib [lsearch -inline -glob $::env(SYNTH_LIBS) *SEQ_LVT_*]
dfflibmap -liberty $seq_lib -dont_use DFFHQx* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use DFFL* -dont_use DFFASR* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
opt_clean

# logic mapping for delay
set constr $build/abc.constr
set file [open $constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

set script $build/abc.script
set file [open $script w]
puts $file "strash\ndch\nmap -B 0.9 {D}\ntopo\nstime -c\nbuffer -c\nupsize -c {D}\ndnsize -c {D}"
close $file

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  if {[string match *SEQ_* $lib]} continue
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend dont_use_args -dont_use $pattern
}
abc -D $::env(CLOCK_PERIOD) -constr $constr -script $script {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# constants and pass-through wires
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
# Ports stay buses, as the RTL declares them, so that simulation and power analysis of a netlist find
# the RTL's ports.
opt_clean -purge

# reports
set stat_args {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_check.rpt check -assert -mapped
tee -o $build/reports/synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
