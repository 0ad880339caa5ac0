#!/usr/bin/env bash
# Four-state simulation of erne_top: no control output may be unknown after reset
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/four_state
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# File list: memory and clock-gate models, the RTL, the check bench
{
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo tb/cells/sg13g2_slgcp_1.v
  echo tb/cells/sg13g2_tiehi.v
  echo tb/cells/sg13g2_tielo.v
  python3 -c "import json; print('\n'.join(json.load(open('designs/erne_top.json'))['files']))"
  echo tb/four_state_tb.sv
} > "$build/files.f"

run() {
  make -s -f tools/sim.mk four-state SIM_FILES="$build/files.f" SIM_TOP=four_state_tb SIM_ARGS="$1" > "$2" 2>&1
  local status=$?
  grep -E '^(FOUR-STATE|unknown)' "$2"
  [ $status -eq 0 ] && grep -q '^FOUR-STATE PASS' "$2"
}

# The check must catch outputs left unknown when the reset is left out
if run +skip_reset "$build/skip_reset.log"; then
  echo "four-state check passed without a reset, so it cannot be trusted"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "without a reset the check fails, as it must"

if run "" "$build/four_state.log"; then
  echo "1 passed, 0 failed"
else
  echo "0 passed, 1 failed"
  exit 1
fi
