# How OpenSTA joins the pieces of a net that crosses a block's edge (see Flat timing in the specification).
# Two copies of a two-inverter block under a top whose net w1 carries 10 fF: the load of b0/u2, which
# drives w1 from inside b0, is shown after the top's and the blocks' parasitics are read in that order,
# after the top's alone are read again, and after all are read again. Run from this folder with
#   LIB=<the kit's INVBUF RVT FF Liberty, unzipped> sta -no_init -no_splash -exit run.tcl
read_liberty $::env(LIB)
read_verilog blk.v
read_verilog top.v
link_design top
create_clock -name c -period 1000
set_input_delay 0 -clock c [get_ports in]
set_output_delay 0 -clock c [get_ports out]
proc show {tag} {
  puts "== $tag"
  report_checks -through [get_pins t1/A] -fields {cap slew} -digits 3
  report_parasitic_annotation -report_unannotated
}
read_spef top.spef
read_spef -path b0 blk.spef
read_spef -path b1 blk.spef
show "top, then both blocks"
read_spef top.spef
show "top alone again"
read_spef top.spef
read_spef -path b0 blk.spef
read_spef -path b1 blk.spef
show "all again, in order"
