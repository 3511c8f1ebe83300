#!/bin/bash
# Runs the workload and worst cases on a copy of the RTL built with 8 coil lanes.
# The frames must be exactly those of the 16-lane cases, with LATENCY from the 8-lane slot counts.
# Usage: tests/tb_lanes8.sh [cases folder, default tests/cases]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=${1:-tests/cases}
build=$root/build/tb/lanes8
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# rtl copy with the top's default changed
rm -rf "$build/rtl" "$build/obj"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.sv "$build/rtl/"
sed -i -E 's/^(\s*parameter int LANES = )16$/\18/' "$build/rtl/commutation_engine.sv"
if ! grep -q -E '^\s*parameter int LANES = 8$' "$build/rtl/commutation_engine.sv"; then
  echo "FAIL: no LANES default of 16 found in rtl/commutation_engine.sv"
  exit 1
fi

# build
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for file in $files; do
  sources+=("$build/rtl/$(basename "$file")")
done
verilator --binary --timing --timescale 1ns/1ps -j 4 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
  --top-module commutation_engine_tb --Mdir "$build/obj" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$root/tb/clock_gate_cell.v" "${sources[@]}" "$root/tb/commutation_engine_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

# runs
cd "$root"
failed=0
for test in workload worst; do
  log=$build/$test.log
  "$build/obj/Vcommutation_engine_tb" "+test=$test" "+cases=$cases" +period_ns=8 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  lanes=$(sed -n 's/^FIGURE lanes //p' "$log")
  latency=$(sed -n 's/^FIGURE latency_cycles //p' "$log")
  echo "$test: ${verdict:-no verdict}, lanes ${lanes:-none}, longest latency ${latency:-none}"
  if [ "$verdict" != "BENCH PASS" ] || [ "$lanes" != "8" ]; then
    grep -m 5 '^ERROR' "$log" || true
    failed=1
  fi
done

# the specification's example: 32 movers on the same 3 x 3 blocks take 997 cycles at 8 lanes
if ! grep -q '^FIGURE latency_cycles 997$' "$build/worst.log"; then
  echo "worst: longest latency is not 997"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
