#!/bin/sh
# usage: scripts/scan_shift.sh BUILD_DIR [NETLIST [TILE_NETLIST]]
# Flushes random bits through every chain of BUILD_DIR/scan_chains.txt in NETLIST (BUILD_DIR/final.v by
# default) with Verilator, and fails unless each chain gives them back after exactly its length. The top's
# chains pass through the tiles, so a top netlist is simulated with the tile's gate netlist
# (build/mvr_tile/final.v by default).
set -eu
build=$1
netlist=${2:-$build/final.v}
chains=$build/scan_chains.txt
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=$build/scan_shift
rm -rf "$work"
mkdir -p "$work"
for tool in verilator yosys python3; do
  command -v $tool > /dev/null || { echo "scan_shift: $tool is missing"; exit 1; }
done
for file in "$netlist" "$chains" "$platform/verilog/stdcell/empty.v"; do
  [ -f "$file" ] || { echo "scan_shift: $file is missing"; exit 1; }
done

count=$(grep -c '^chain ' "$chains" || true)
case $count in
  4) bench=mvr_tile_scan_tb; top=mvr_tile; sources= ;;
  17) bench=mvr_top_scan_tb; top=mvr_top; tile_netlist=${3:-build/mvr_tile/final.v}; sources=$(ls models/*.sv) ;;
  *) echo "scan_shift: $chains holds $count chains, expected 4 (tile) or 17 (top)"; exit 1 ;;
esac

# cell models
# Yosys writes the models from the kit's RVT Liberty, and the netlists are mapped to RVT names, since
# function does not depend on Vt. The Liberty gives the clock gate no function, so it keeps the project's
# model (tb/cell_models.sv). The models have no delays. Verilator settles the clock tree before it
# updates the flip-flops behind it, so a flip-flop on a deeper branch does not take the value that its
# neighbour has just stored.
libs=
for group in AO INVBUF OA SIMPLE SEQ; do
  for lib in "$platform"/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib*; do
    [ -f "$lib" ] || { echo "scan_shift: no RVT Liberty of $group in $platform/lib/NLDM"; exit 1; }
    copy=$work/$(basename "$lib" .gz)
    case $lib in
      *.gz) gunzip -c "$lib" > "$copy" ;;
      *) cp "$lib" "$copy" ;;
    esac
    libs="$libs $copy"
  done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || { tail -5 "$work/cells.log"; echo "scan_shift: cell models failed"; exit 1; }

# Each netlist is mapped to the models' names. The flow names some buffers after the nets that they
# drive, which Verilog does not allow in one scope, so each such instance takes a suffix. A netlist whose
# ports are single bits (\scan_in[0]) is renamed <module>_bits and wrapped in a module of bus ports,
# because the testbenches and the top connect buses.
prepare() {
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e 's/\b(ICGx[0-9a-z]*)_ASAP7_75t_R\b/\1_ASAP7_75t_L/g' "$1" \
    > "$2.mapped"
  python3 - "$2.mapped" "$2" "$3" <<'PY'
import re
import sys

source, target, module = sys.argv[1:]
text = open(source).read()

wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", text, re.M))
instance = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\()", re.M)

def rename(match):
    name = match.group(2)
    if name not in wires:
        return match.group(0)
    return match.group(1) + name + "_cell" + match.group(3)

text = instance.sub(rename, text)

header = re.search(rf"^module {module}\b.*?;", text, re.S | re.M)
if not header:
    sys.exit(f"scan_shift: {source} has no module {module}")
body = text[header.end():text.index("endmodule", header.end())]
ports = {}
for direction, bus, name in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;",
                                       body, re.M):
    bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
    if bit:
        base = bit.group(1)
        entry = ports.setdefault(base, [direction, "bits", []])
        if entry[1] != "bits":
            sys.exit(f"scan_shift: {module} declares {base} both as a bus and by bits")
        entry[2].append(int(bit.group(2)))
    else:
        if name in ports:
            sys.exit(f"scan_shift: {module} declares {name} twice")
        ports[name] = [direction, bus.strip() if bus else "", []]
if not ports:
    sys.exit(f"scan_shift: {module} declares no ports")

if all(kind != "bits" for _, kind, _ in ports.values()):
    open(target, "w").write(text)
    sys.exit(0)

lines = [f"module {module} ({', '.join(ports)});"]
connections = []
for base, (direction, kind, bits) in ports.items():
    if kind == "bits":
        if sorted(bits) != list(range(max(bits) + 1)):
            sys.exit(f"scan_shift: bus {base} of {module} has bits {sorted(bits)}, not {max(bits)} down to 0")
        lines.append(f"  {direction} [{max(bits)}:0] {base};")
        connections += [f"    .\\{base}[{bit}] ({base}[{bit}])" for bit in sorted(bits)]
    else:
        lines.append(f"  {direction} {kind + ' ' if kind else ''}{base};")
        connections.append(f"    .{base}({base})")
lines.append(f"  {module}_bits bits (\n" + ",\n".join(connections) + "\n  );")
lines.append("endmodule")
text = text[:header.start()] + re.sub(rf"^module {module}\b", f"module {module}_bits", text[header.start():], 1)
open(target, "w").write(text + "\n" + "\n".join(lines) + "\n")
PY
}
prepare "$netlist" "$work/netlist.v" $top
if [ $bench = mvr_top_scan_tb ]; then
  [ -f "$tile_netlist" ] || { echo "scan_shift: $tile_netlist is missing"; exit 1; }
  prepare "$tile_netlist" "$work/tile_netlist.v" mvr_tile
  sources="$sources $work/tile_netlist.v"
fi

# chain lengths
parameters=
longest=0
chain=0
while [ $chain -lt $count ]; do
  length=$(awk -v chain=$chain '$1 == "chain" && $2 == chain { for (i = 1; i < NF; i++) if ($i == "length") print $(i + 1) }' "$chains")
  [ -n "$length" ] || { echo "scan_shift: no chain $chain in $chains"; exit 1; }
  parameters="$parameters -GLENGTH$chain=$length"
  [ "$length" -gt $longest ] && longest=$length
  chain=$((chain + 1))
done
[ $bench = mvr_top_scan_tb ] && parameters="$parameters -GLONGEST=$longest"

# The top is verilated with the tile as a hierarchical block, built once for its 16 copies. Flattened,
# the top and its tiles had not been verilated after 27 minutes. The generated code is compiled without
# optimization, since the run takes seconds and the compile minutes.
# Lint warnings are left to the netlists' own checks: a gate netlist leaves pins open and ports unread.
hierarchy=
if [ $bench = mvr_top_scan_tb ]; then
  printf '`verilator_config\nhier_block -module "mvr_tile"\n' > "$work/hierarchy.vlt"
  hierarchy="--hierarchical $work/hierarchy.vlt"
fi
verilator --binary -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module $bench \
  -Wno-fatal -Wno-lint -Wno-style -Mdir "$work/obj" $parameters $hierarchy tb/$bench.sv "$work/netlist.v" \
  $sources tb/cell_models.sv "$work/cells.v" "$platform/verilog/stdcell/empty.v" > "$work/compile.log" 2>&1 \
  || { grep -m 10 '%Error' "$work/compile.log"; echo "scan_shift: compile failed"; exit 1; }
"$work/obj/V$bench" > "$work/run.log" 2>&1 || true
grep -v '^edge \|^- ' "$work/run.log" | tail -$((count + 8))
grep -q "^SCAN PASS" "$work/run.log"
