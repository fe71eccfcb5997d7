#!/bin/sh
# Feed each flow check and each project check one bad input and expect it to fail, then feed each
# project check a database that does not exist. Run from the repository root after 'make tile',
# 'make top-scan-shift' and the top's final stage.
set -u
tile=build/mvr_tile
work=$tile/selftest
rm -rf "$work"
mkdir -p "$work"
failures=0

export LEVEL=mvr_tile NUM_THREADS=${NUM_THREADS:-4} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7 CORNER=SS TOP_LAYER=M6 SCAN_CHAINS=4 MACRO_LEFS= MACRO_LIBS= BLACKBOXES=
export BUILD_DIR=$work
export FLOW_LIBS="$(ls $tile/lib/*_SS_*.lib | tr '\n' ' ')"
export SDC_FUNC=constraints/mvr_tile_func.sdc SDC_SHIFT=constraints/mvr_tile_shift.sdc
openroad="openroad -no_init -no_splash -exit"

# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect() {
  name=$1
  pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: passed on a bad input"
    failures=$((failures + 1))
  elif grep -q "$pattern" "$work/$name.log"; then
    echo "ok   $name: $(grep -m1 "$pattern" "$work/$name.log")"
  else
    echo "FAIL $name: failed without '$pattern' (see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

# a stage folder holding the tile's netlist, for the floorplan stage
stage() {
  mkdir -p "$work/$1/reports"
  ln -s "$(pwd)/$tile/lib" "$work/$1/lib"
  cp "$tile/synth.v" "$work/$1/"
}

# unconstrained endpoint: no output delays
stage unconstrained
grep -v set_output_delay $SDC_FUNC > "$work/unconstrained.sdc"
expect unconstrained_endpoint "check_setup is not clean" \
  env BUILD_DIR=$work/unconstrained SDC_FUNC=$work/unconstrained.sdc $openroad flow/floorplan.tcl

# constraint that matches nothing
stage unmatched
{ cat $SDC_FUNC; echo 'set_input_delay -clock core_clk 100 [get_ports k_dta*]'; } > "$work/unmatched.sdc"
expect unmatched_constraint "names objects that do not exist" \
  env BUILD_DIR=$work/unmatched SDC_FUNC=$work/unmatched.sdc $openroad flow/floorplan.tcl

# illegal macro: an SRAM placed across the core edge
mkdir -p "$work/macro/reports"
cat > "$work/macro.tcl" <<TCL
read_db $tile/floorplan.odb
read_lef $PLATFORM_DIR/lef/fakeram7_256x32.lef
set block [ord::get_db_block]
set sram [odb::dbInst_create \$block [[ord::get_db] findMaster fakeram7_256x32] u_stray]
\$sram setOrigin 0 0
\$sram setPlacementStatus FIRM
write_db $work/macro/floorplan.odb
TCL
$openroad "$work/macro.tcl" > "$work/macro_build.log" 2>&1
expect illegal_macro "lies outside the core" env BUILD_DIR=$work/macro $openroad flow/pdn.tcl

# unconnected supply: a cell placed off the rows, where no rail reaches it
mkdir -p "$work/supply/reports"
cat > "$work/supply.tcl" <<TCL
read_db $tile/floorplan.odb
set block [ord::get_db_block]
set cell [odb::dbInst_create \$block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_stray]
\$cell setOrigin 100 100
\$cell setPlacementStatus FIRM
write_db $work/supply/floorplan.odb
TCL
$openroad "$work/supply.tcl" > "$work/supply_build.log" 2>&1
expect unconnected_supply "PSM-0069\|not connected" env BUILD_DIR=$work/supply $openroad flow/pdn.tcl

# SLVT over its cap: two cells in five swapped to SLVT
cat > "$work/slvt.tcl" <<TCL
read_db $tile/place.odb
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[incr count] % 5 > 1} continue
  if {[regexp {^(.*)_ASAP7_75t_[LR]$} [[\$inst getMaster] getName] -> base]} {
    \$inst swapMaster [\$db findMaster \${base}_ASAP7_75t_SL]
  }
}
write_db $work/slvt.odb
TCL
$openroad "$work/slvt.tcl" > "$work/slvt_build.log" 2>&1
expect slvt_share "is over" env DB=$work/slvt.odb $openroad scripts/check_slvt.tcl

# aspect beyond 1:2: the die stretched to three times its height
cat > "$work/aspect.tcl" <<TCL
read_db $tile/place.odb
set block [ord::get_db_block]
set die [\$block getDieArea]
\$block setDieArea [odb::Rect x [\$die xMin] [\$die yMin] [\$die xMax] [expr {3 * [\$die yMax]}]]
write_db $work/aspect.odb
TCL
$openroad "$work/aspect.tcl" > "$work/aspect_build.log" 2>&1
expect floorplan_aspect "beyond 1:" env DB=$work/aspect.odb $openroad scripts/check_floorplan.tcl

# tile pin side: core_clk moved to the west edge
cat > "$work/pin_side.tcl" <<TCL
read_db $tile/place.odb
place_pin -pin_name core_clk -layer M4 -pin_size {0.192 0.024} -location {0 40} -force_to_die_boundary -placed_status
write_db $work/pin_side.odb
TCL
$openroad "$work/pin_side.tcl" > "$work/pin_side_build.log" 2>&1
expect floorplan_pin_side "not the north" env DB=$work/pin_side.odb $openroad scripts/check_floorplan.tcl

# tile keep-out: a row in the margin between the core and the die edge
cat > "$work/margin.tcl" <<TCL
read_db $tile/place.odb
set block [ord::get_db_block]
set site [[lindex [\$block getRows] 0] getSite]
odb::dbRow_create \$block ROW_MARGIN \$site 0 0 R0 HORIZONTAL 10 [\$site getWidth]
write_db $work/margin.odb
TCL
$openroad "$work/margin.tcl" > "$work/margin_build.log" 2>&1
expect floorplan_keepout "reaches outside the core" env DB=$work/margin.odb $openroad scripts/check_floorplan.tcl

# routing layer settings: a copy of the flow and the checks, with the detailed route's clock range up to
# M7 and the top's global route signal range up to M8
mkdir -p "$work/layers/scripts"
cp -r flow "$work/layers/"
cp scripts/check_floorplan.tcl scripts/top_floorplan_check.tcl "$work/layers/scripts/"
sed -i 's/-clock M4-\$::env(TOP_LAYER)/-clock M4-M7/' "$work/layers/flow/detail_route.tcl"
sed -i 's/-signal M2-\$::env(TOP_LAYER)/-signal M2-M8/' "$work/layers/flow/mvr_top/global_route.tcl"

# tile routing layers
expect floorplan_layers "routes above M6" env DB=$tile/place.odb $openroad "$work/layers/scripts/check_floorplan.tcl"

# tile scan chains: three in the settings
expect floorplan_chains "3 chains, not 4" env SCAN_CHAINS=3 DB=$tile/place.odb $openroad scripts/check_floorplan.tcl

# top floorplan: each case changes one item of the floorplan's database or of the top's settings
top_check() {
  env TOP_LAYER=M7 SCAN_CHAINS=17 "$@" $openroad scripts/top_floorplan_check.tcl
}
top_case() {
  { echo "read_db build/mvr_top/floorplan.odb"; echo "set block [ord::get_db_block]"; cat; echo "write_db $work/$1.odb"; } \
    > "$work/$1.tcl"
  $openroad "$work/$1.tcl" > "$work/$1_build.log" 2>&1
}

# top pin side: mesh_valid moved to the north edge
top_case top_pin_side <<'TCL'
place_pin -pin_name mesh_valid -layer M5 -pin_size {0.024 0.192} -location {100 500} -force_to_die_boundary -placed_status
TCL
expect top_floorplan_pin_side "mesh_valid is on the north edge" top_check DB=$work/top_pin_side.odb

# top tile orientation: the east tile of view 0's north row unmirrored
top_case top_orientation <<'TCL'
set tile [$block findInst u_tile_v0_s1]
$tile setPlacementStatus PLACED
$tile setOrient R0
$tile setPlacementStatus LOCKED
TCL
expect top_floorplan_orientation "u_tile_v0_s1 is R0" top_check DB=$work/top_orientation.odb

# top channel: the same tile 4 um further east
top_case top_channel <<'TCL'
set tile [$block findInst u_tile_v0_s1]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + 4000}] $y
$tile setPlacementStatus LOCKED
TCL
expect top_floorplan_channel "channel between u_tile_v0_s0 and u_tile_v0_s1 is 13.9" top_check DB=$work/top_channel.odb

# top notch keep-out: the obstruction on M5 removed
top_case top_notch <<'TCL'
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} { odb::dbObstruction_destroy $obstruction }
}
TCL
expect top_floorplan_notch "no routing obstruction on M5" top_check DB=$work/top_notch.odb

# top macro halo: a row 0.54 um east of a tile
top_case top_halo <<'TCL'
set box [[$block findInst u_tile_v0_s0] getBBox]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block ROW_HALO $site [expr {[$box xMax] + 540}] [$box yMin] R0 HORIZONTAL 10 [$site getWidth]
TCL
expect top_floorplan_halo "within 2 um of u_tile_v0_s0" top_check DB=$work/top_halo.odb

# top routing layers: M8 as the top layer, then the copy of the flow
expect top_floorplan_top_layer "up to M8, not M7" \
  env TOP_LAYER=M8 SCAN_CHAINS=17 DB=build/mvr_top/floorplan.odb $openroad scripts/top_floorplan_check.tcl
expect top_floorplan_layers "mvr_top/global_route.tcl: .* routes above M7" \
  env TOP_LAYER=M7 SCAN_CHAINS=17 DB=build/mvr_top/floorplan.odb $openroad "$work/layers/scripts/top_floorplan_check.tcl"

# top scan chains: sixteen in the settings
expect top_floorplan_chains "16 chains, not 17" \
  env TOP_LAYER=M7 SCAN_CHAINS=16 DB=build/mvr_top/floorplan.odb $openroad scripts/top_floorplan_check.tcl

# register fanout: 40 scan inputs moved onto one register's output
cat > "$work/fanout.tcl" <<TCL
read_db $tile/place.odb
set block [ord::get_db_block]
set flops {}
foreach inst [\$block getInsts] {
  if {[string match SDFH* [[\$inst getMaster] getName]]} {
    lappend flops \$inst
  }
}
set net [[[lindex \$flops 0] findITerm QN] getNet]
foreach flop [lrange \$flops 1 40] {
  set si [\$flop findITerm SI]
  \$si disconnect
  \$si connect \$net
}
write_db $work/fanout.odb
TCL
$openroad "$work/fanout.tcl" > "$work/fanout_build.log" 2>&1
expect register_fanout "drive more than 32" env DB=$work/fanout.odb $openroad scripts/check_fanout.tcl

# stage balance: all s<n>_ registers renamed away
cat > "$work/stages.tcl" <<TCL
read_db $tile/place.odb
foreach inst [[ord::get_db_block] getInsts] {
  set name [\$inst getName]
  if {[regsub -all {(^|\.)s(\d+)_} \$name {\1stage\2_} renamed]} {
    \$inst rename \$renamed
  }
}
write_db $work/stages.odb
TCL
$openroad "$work/stages.tcl" > "$work/stages_build.log" 2>&1
expect stage_names "fewer than two stages" env DB=$work/stages.odb $openroad scripts/check_stages.tcl

# GDS stream: the tile's routed DEF with a LEF list that lacks the cells' macros, which the reader would
# otherwise take as empty dummies and place without their extent
expect stream_missing_macro "no LEF macro" \
  klayout -zz -r scripts/stream_gds.py -rd tech=$PLATFORM_DIR/KLayout/asap7.lyt -rd def=$tile/final.def \
    -rd top=mvr_tile -rd out=$work/stream.gds -rd lefs="$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef" -rd gds=

# ECO hold swaps: a copy of the routed tile with a hold target above its slack and no setup margin, so
# that slowing cells takes setup
mkdir -p "$work/eco/reports"
cp $tile/detail_route.odb $tile/detail_route.spef "$work/eco/"
cp $tile/reports/detail_route_drc.rpt "$work/eco/reports/"
expect eco_hold_setup "swaps for hold took setup" \
  env BUILD_DIR=$work/eco HOLD_SWAP_TARGET=10 HOLD_SWAP_SETUP_MARGIN=0 FLOW_CORNERS="SS FF" \
  FLOW_LIBS_SS="$FLOW_LIBS" FLOW_LIBS_FF="$(ls $tile/lib/*_FF_*.lib | tr '\n' ' ')" \
  TEST_PORTS="scan_en test_mode" SETUP_MARGIN=10 HOLD_MARGIN=10 ECO_MAX_MARKERS=-1 \
  $openroad flow/eco.tcl

# scan shift: one flip-flop in the middle of chain 2 takes a constant on its scan input
python3 - "$tile/final.v" "$tile/scan_chains.txt" "$work/scan_cut.v" <<'PY'
import re
import sys

netlist, chains, out = sys.argv[1:]
names = []
chain = None
for line in open(chains):
    fields = line.split()
    if fields[0] == "chain":
        chain = fields[1]
    elif chain == "2":
        names.append(fields[0])
name = names[len(names) // 2]
text = open(netlist).read()
escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
start = text.index(escaped)
pin = re.compile(r"\.SI\([^)]*\)")
match = pin.search(text, start)
open(out, "w").write(text[:match.start()] + ".SI(1'b0)" + text[match.end():])
PY
expect scan_chain_cut "SCAN FAIL" scripts/scan_shift.sh $tile "$work/scan_cut.v"

# top scan shift: the middle one of the top's own flip-flops on chain 5 takes a constant on its scan
# input, in the netlists of 'make top-scan-shift'
top=build/mvr_top
mkdir -p "$work/top_scan"
cp "$top/scan_chains.txt" "$work/top_scan/" 2>/dev/null
python3 - "$top/global_route_netlist.v" "$top/scan_chains.txt" "$work/top_scan/scan_cut.v" <<'PY'
import re
import sys

netlist, chains, out = sys.argv[1:]
names = []
chain = None
for line in open(chains):
    fields = line.split()
    if fields[0] == "chain":
        chain = fields[1]
    elif chain == "5" and "/" not in fields[0]:
        names.append(fields[0])
name = names[len(names) // 2]
text = open(netlist).read()
escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name + " "
start = text.index(escaped)
pin = re.compile(r"\.SI\([^)]*\)")
match = pin.search(text, start)
open(out, "w").write(text[:match.start()] + ".SI(1'b0)" + text[match.end():])
PY
expect top_scan_chain_cut "SCAN FAIL" \
  scripts/scan_shift.sh "$work/top_scan" "$work/top_scan/scan_cut.v" build/mvr_tile/scan_netlist.v

# top scan shift: the drivers of scan_out[4] and scan_out[5] swapped, two chains of the same length
python3 - "$top/global_route_netlist.v" "$work/top_scan/scan_swap.v" <<'PY'
import re
import sys

netlist, out = sys.argv[1:]
other = {"4": "5", "5": "4"}
pattern = re.compile(r"\.(\w+)\((\\?)scan_out\[([45])\](\s?)\)")
text, count = pattern.subn(lambda match: f".{match.group(1)}({match.group(2)}scan_out[{other[match.group(3)]}]{match.group(4)})",
                           open(netlist).read())
if count != 2:
    sys.exit(f"{count} pins on scan_out[4] and scan_out[5], expected 2")
open(out, "w").write(text)
PY
expect top_scan_swap "SCAN FAIL" \
  scripts/scan_shift.sh "$work/top_scan" "$work/top_scan/scan_swap.v" build/mvr_tile/scan_netlist.v

# every project check on a database that is not there
for check in floorplan slvt fanout stages; do
  expect missing_$check "rror" env DB=$work/none.odb $openroad scripts/check_$check.tcl
done
expect missing_top_floorplan "cannot check" top_check DB=$work/none.odb

# flat timing: the top's final products missing, then one net's parasitics cut from a copy of the tile's
top=build/mvr_top
sram_libs=$(ls $PLATFORM_DIR/lib/NLDM/fakeram7_64x256.lib $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib \
  $PLATFORM_DIR/lib/NLDM/fakeram7_256x32.lib | tr '\n' ' ')
flat() {
  env MODE=func CORNER=SS SDC=constraints/mvr_top_func.sdc LIBS="$FLOW_LIBS $sram_libs" "$@" \
    sta -no_init -no_splash -exit -threads $NUM_THREADS scripts/flat_timing.tcl
}
expect flat_timing_missing "is missing" flat TOP_DIR=$work/none BLOCK_DIR=$tile FLAT_DIR=$work/flat_missing
if [ -f $top/final.v ] && [ -f $top/final.spef ] && [ -f $tile/final.v ] && [ -f $tile/final.spef ]; then
  mkdir -p "$work/flat_tile"
  ln -sf "$(pwd)/$tile/final.v" "$work/flat_tile/final.v"
  awk '/^\*D_NET/ { nets++ } nets == 100 && !done { if (/^\*END/) done = 1; next } { print }' \
    $tile/final.spef > "$work/flat_tile/final.spef"
  expect flat_timing_parasitics "parasitics miss" \
    flat TOP_DIR=$top BLOCK_DIR=$work/flat_tile FLAT_DIR=$work/flat_parasitics
  # a path report that cannot be written, as on a full disk
  mkdir -p "$work/flat_report"
  ln -sf /dev/full "$work/flat_report/func_SS.rpt"
  expect flat_timing_report "path report" flat TOP_DIR=$top BLOCK_DIR=$tile FLAT_DIR=$work/flat_report
else
  echo "FAIL flat_timing_parasitics: needs the final netlist and parasitics of both levels"
  echo "FAIL flat_timing_report: needs the final netlist and parasitics of both levels"
  failures=$((failures + 2))
fi

# four-state reset simulation: one control register's reset removed from a copy of the RTL, at each level
for level in mvr_tile mvr_top; do
  case $level in
    mvr_tile) file=mvr_vertex_lane.sv; line='s8_valid <= 1.b0;' ;;
    mvr_top) file=mvr_input.sv; line='gap_q <= GAP_FULL;' ;;
  esac
  mkdir -p "$work/xcheck_$level/rtl"
  cp rtl/*.sv "$work/xcheck_$level/rtl/"
  sed -i "/$line/d" "$work/xcheck_$level/rtl/$file"
  if cmp -s "rtl/$file" "$work/xcheck_$level/rtl/$file"; then
    echo "FAIL reset_xcheck_$level: no '$line' in rtl/$file to remove"
    failures=$((failures + 1))
  else
    expect reset_xcheck_$level "XCHECK UNKNOWN" \
      env XCHECK_DIR=$work/xcheck_$level/sim scripts/reset_xcheck.sh "$work/xcheck_$level/rtl" $level
  fi
done

echo "selftest: $failures failed"
[ $failures -eq 0 ]
