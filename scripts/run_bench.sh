#!/usr/bin/env bash
# Build the top-level testbench and run each of its runs, from designs/erne_top.json or BENCH_DESIGN
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
design=${BENCH_DESIGN:-designs/erne_top.json}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Sources and runs from the design description
read_json() { python3 -c "import json,sys; d=json.load(open('$design')); print('\n'.join($1))"; }
mapfile -t rtl < <(read_json "d['files']")
mapfile -t bench < <(read_json "d['bench']['files']")
mapfile -t runs < <(read_json "d['bench']['plusargs']")
top=$(read_json "[d['bench']['top']]")
period=$(read_json "[str(d['clocks'][0]['period_ns'])]")
mapfile -t defines < <(read_json "['-D%s=%s' % item for item in {**(d.get('defines') or {}), **(d['bench'].get('defines') or {})}.items()]")
if [ $# -gt 0 ]; then
  runs=("$@")
fi

models=(
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/cells/sg13g2_slgcp_1.v
  tb/cells/sg13g2_tiehi.v
  tb/cells/sg13g2_tielo.v
)

verilator --binary --timing -j 4 -O3 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module "$top" -Mdir "$build/obj" "${defines[@]}" \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  echo "bench build failed"
  echo "0 passed, 1 failed"
  exit 1
}

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/V$top" $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  grep -E '^(FIGURE|BENCH|note)' "$log" | sed "s/^/  [$name] /" || true
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-40s %6.2f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-40s %6.2f s\n' "$name" "$seconds"
  fi
done
printf 'all runs %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
