#!/bin/sh
# Builds and runs the front end unit testbench for one and two lanes.
# Usage: run.sh [build folder] [extra simulator arguments]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/front/sim}
if [ $# -gt 0 ]; then shift; fi
status=0
mkdir -p "$out"
for lanes in 2 1; do
  verilator --binary --timing -j 4 --prefix Vtb -Wno-fatal -Wno-lint -Wno-style \
    --top-module erne_head_front_tb -GLANES=$lanes -Mdir "$out/lanes$lanes" \
    "$here/sg13g2_slgcp_1.sv" "$root/rtl/erne_clock_gate.sv" "$root/rtl/erne_pkg.sv" "$root/rtl/erne_divider.sv" "$root/rtl/erne_vote_lane.sv" \
    "$root/rtl/erne_skid_buffer.sv" "$root/rtl/erne_pair_arbiter.sv" "$root/rtl/erne_head_front.sv" \
    "$here/erne_head_front_tb.sv" > "$out.lanes$lanes.build.log" 2>&1 || { cat "$out.lanes$lanes.build.log"; exit 1; }
  "$out/lanes$lanes/Vtb" "$@" | tee "$out.lanes$lanes.log"
  grep -q "^PASS" "$out.lanes$lanes.log" || status=1
done
exit $status
