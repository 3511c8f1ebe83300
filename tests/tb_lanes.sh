#!/bin/bash
# Usage: tests/tb_lanes.sh [lanes, default 16] [cases folder, default tests/cases]
set -euo pipefail

lanes=${1:-16}
cases=${2:-tests/cases}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb/lanes$lanes
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the specification's worst case: 32 movers on the same 3 x 3 blocks
case $lanes in
  16) worst_latency=555 ;;
  8) worst_latency=997 ;;
  *) echo "FAIL: lanes must be 8 or 16"; exit 1 ;;
esac

# rtl copy with the top's default changed
rm -rf "$build/rtl" "$build/obj"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.sv "$build/rtl/"
sed -i -E "s/^(\s*parameter int LANES = )(8|16)$/\1$lanes/" "$build/rtl/commutation_engine.sv"
if ! grep -q -E "^\s*parameter int LANES = $lanes$" "$build/rtl/commutation_engine.sv"; then
  echo "FAIL: no LANES default found in rtl/commutation_engine.sv"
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

# runs: the bench checks every frame against the cases and LATENCY against the slot count for its lanes
cd "$root"
failed=0
for test in workload worst; do
  log=$build/$test.log
  "$build/obj/Vcommutation_engine_tb" "+test=$test" "+cases=$cases" +period_ns=8 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  figure_lanes=$(sed -n 's/^FIGURE lanes //p' "$log")
  latency=$(sed -n 's/^FIGURE latency_cycles //p' "$log")
  echo "$test: ${verdict:-no verdict}, lanes ${figure_lanes:-none}, longest latency ${latency:-none}"
  if [ "$verdict" != "BENCH PASS" ] || [ "$figure_lanes" != "$lanes" ]; then
    grep -m 5 '^ERROR' "$log" || true
    failed=1
  fi
done
if ! grep -q "^FIGURE latency_cycles $worst_latency$" "$build/worst.log"; then
  echo "worst: longest latency is not $worst_latency"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
