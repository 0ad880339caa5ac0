#!/usr/bin/env bash
# Builds and runs the top's unit testbench. SEED picks the random case,
# BROKEN=rounding or BROKEN=truncate runs it against a deliberately wrong model,
# RTL names another folder of sources, such as a copy with a mutant, and
# PLUSARGS go to the simulation (+frame_work_limit=N).
set -euo pipefail
PLUSARGS=${PLUSARGS:-}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/tests/top_unit}
seed=${SEED:-1}
rtl=${RTL:-$root/rtl}
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=${MODELS:-"$here/sg13g2_slgcp_1.sv $rtl/erne_clock_gate.sv $rtl/erne_sram_1p_256x64.sv $rtl/erne_sram_1p_64x64.sv $sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"}
mkdir -p "$out"

python3 "$here/make_cases.py" --seed "$seed" ${BROKEN:+--broken "$BROKEN"} \
  --stimulus "$out/stimulus.txt" --expected "$out/expected.txt"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top_unit --Mdir "$out/obj" -I"$rtl" \
  "$rtl/erne_pkg.sv" $models \
  "$root/tb/cells/sg13g2_tiehi.v" "$root/tb/cells/sg13g2_tielo.v" "$rtl/erne_revision.sv" \
  "$rtl/erne_top_settings.sv" "$rtl/erne_top_peak_collect.sv" "$rtl/erne_top_normalizer.sv" \
  "$rtl/erne_top_rotate_merge.sv" "$rtl/erne_top_plane_stream.sv" "$rtl/erne_top_core.sv" \
  "$rtl/erne_top_pass_through.sv" "$here/tb_top_unit.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/Vtb_top_unit" +stimulus="$out/stimulus.txt" +expected="$out/expected.txt" +verilator+seed+"$seed" $PLUSARGS | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
