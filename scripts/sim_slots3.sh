#!/bin/bash
# Builds the top testbench with SLOTS = 3 in a copy of rtl/ and runs every run of the top bench there.
# The expected port streams do not depend on SLOTS. Prints PASS only when every run ends with BENCH PASS
# and the workload run reports a meshlet interval of at most 43 cycles.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${SLOTS3_DIR:-$root/build/slots3/sim}
rtl=${SLOTS3_RTL:-$root/rtl}

rm -rf "$out"
mkdir -p "$out/rtl"
cp "$rtl"/*.sv "$out/rtl/"
sed -i 's/localparam int SLOTS = 4;/localparam int SLOTS = 3;/' "$out/rtl/mvr_pkg.sv"
if ! grep -q 'localparam int SLOTS = 3;' "$out/rtl/mvr_pkg.sv"; then
  echo "sim_slots3: SLOTS not found in mvr_pkg.sv"
  echo "FAIL"
  exit 1
fi

cd "$root"
files="$out/rtl/mvr_pkg.sv $(ls "$out"/rtl/*.sv | grep -v mvr_pkg.sv) models/*.sv tb/cell_models.sv tb/mvr_top_tb.sv"
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP --x-initial unique --x-assign unique -O1 -j 4 --Mdir "$out/obj" \
    --top-module mvr_top_tb -o bench -CFLAGS -O1 $files > "$out/build.log" 2>&1; then
  grep -m 5 '%Error' "$out/build.log"
  echo "sim_slots3: build failed, see $out/build.log"
  echo "FAIL"
  exit 1
fi

status=0
for run in "workload" "stalls +seed=3" "culling" "shapes" "ring +ring_ps=10037" \
    "resets +ring_ps=10037 +verilator+rand+reset+2" "reset_commit +ring_ps=9973" "straddle_flush"; do
  name=${run%% *}
  timeout 600 "$out/obj/bench" +test=$run +period_ns=1 > "$out/run.$name.log" 2>&1
  if grep -q '^BENCH PASS$' "$out/run.$name.log" && ! grep -q -e '%Error' -e 'BENCH FAIL' "$out/run.$name.log"; then
    echo "run $name: pass"
  else
    echo "run $name: fail, see $out/run.$name.log"
    status=1
  fi
done

# the requirements' figure for three slots
interval=$(sed -n 's/^FIGURE meshlet_interval_cycles //p' "$out/run.workload.log")
if [ -z "$interval" ]; then
  echo "workload: no meshlet interval reported"
  status=1
elif awk -v value="$interval" 'BEGIN { exit !(value <= 43.0) }'; then
  echo "workload: meshlet interval $interval cycles, limit 43"
else
  echo "workload: meshlet interval $interval cycles, over the limit of 43"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
