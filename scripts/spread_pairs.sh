#!/usr/bin/env bash
# Rotating-pair spread runs
# Usage: scripts/spread_pairs.sh [build folder] [seeds]
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/spread_pairs}
seeds=${2:-"1 2 3 4"}
mkdir -p "$out"

fail() {
  echo "spread-pairs: $1"
  echo "SPREAD-PAIRS FAIL"
  exit 1
}
command -v verilator > /dev/null || fail "missing tool verilator"

# Build the bench on the RTL with the memory models
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "spread-pairs: building the bench on $(echo $files | wc -w) RTL files"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -O1 \
  --Mdir "$out/obj" --prefix Vbench --top-module iac_tb -o bench -j 4 \
  -Itb -Irtl tb/models/*.sv tb/cells/clock_gate_cell.sv $files tb/iac_tb.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail "build failed"; }

# Run each seed and judge its last verdict line
status=0
for seed in $seeds; do
  log="$out/seed_$seed.log"
  "$out/obj/bench" +verilator+seed+1 +test=spread_pairs +seed="$seed" +period_ns=1.176 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  figure=$(grep -E '^FIGURE spread_pairs_requests_per_kcycle' "$log" | awk '{print $3}' || true)
  echo "spread-pairs: seed $seed: ${figure:-no figure} requests per 1000 cycles, ${verdict:-no verdict}"
  if [ "$verdict" != "BENCH PASS" ] || [ -z "$figure" ]; then
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "SPREAD-PAIRS FAIL"
  exit 1
fi
echo "SPREAD-PAIRS PASS"
