#!/bin/sh
# Peak engine unit test. "./run.sh" runs every frame on the RTL with Verilator,
# "./run.sh icarus" does the same with Icarus, "./run.sh faults" breaks each
# check's input and the RTL in turn and fails if any broken run still passes.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/units/peak
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

mode=${1:-verilator}
frames=$out/frames.$mode.txt
python3 "$root/tests/units/peak/peak_golden.py" "$frames" 1 > "$out/golden.$mode.log"

sources () {
  rtl=$1
  echo "$root/rtl/erne_pkg.sv" "$rtl/erne_peak_seam.sv" "$rtl/erne_peak_walk.sv" \
    "$rtl/erne_peak_window.sv" "$rtl/erne_peak_moment.sv" "$rtl/erne_peak_centroid.sv" "$rtl/erne_peak_engine.sv" \
    "$root/rtl/erne_clock_gate.sv" "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" \
    "$root/tests/units/peak/peak_engine_tb.sv"
}

build_verilator () {
  rtl=$1
  objects=$2
  # shellcheck disable=SC2046
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --top-module peak_engine_tb -Mdir "$objects" $(sources "$rtl") > "$objects.build.log" 2>&1 \
    || { tail -20 "$objects.build.log"; return 1; }
}

passes () {
  grep -q "^PASS" "$1"
}

case "$mode" in
  verilator)
    build_verilator "$root/rtl" "$out/obj"
    "$out/obj/Vpeak_engine_tb" +frames="$frames" > "$out/run.log" 2>&1 || true
    grep -E "^(init_clear|worst|PASS|FAIL)" "$out/run.log" | head -40
    passes "$out/run.log"
    ;;

  icarus)
    # shellcheck disable=SC2046
    iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s peak_engine_tb $(sources "$root/rtl") \
      > "$out/icarus.build.log" 2>&1 || { grep -v "sorry: constant selects" "$out/icarus.build.log"; exit 1; }
    vvp -n "$out/sim.vvp" +frames="$frames" > "$out/icarus.log" 2>&1 || true
    grep -E "^(init_clear|worst|PASS|FAIL)" "$out/icarus.log" | head -40
    passes "$out/icarus.log"
    ;;

  faults)
    survivors=0
    build_verilator "$root/rtl" "$out/obj"

    # Broken inputs to the checks: an expected record, a bank word after the
    # clear, and a cycle budget below the empty frame's count
    for fault in break_record=24 break_clear=3 budget=13000; do
      "$out/obj/Vpeak_engine_tb" +frames="$frames" +$fault > "$out/fault.$fault.log" 2>&1 || true
      if passes "$out/fault.$fault.log"; then
        echo "SURVIVED input fault $fault"
        survivors=$((survivors + 1))
      else
        echo "caught input fault $fault: $(grep -m1 '^FAIL' "$out/fault.$fault.log")"
      fi
    done

    # Broken copies of the RTL
    for mutant in tie_rule tie_order front_seam fold_seam no_rounding negative_exact positive_exact peak_limit short_clear no_hold clear_in_search; do
      message=FAIL
      case $mutant in
        tie_rule) file=erne_peak_window.sv; edit='s/{previous_center, 1'"'"'b1}/{previous_center, 1'"'"'b0}/g' ;;
        tie_order) file=erne_peak_walk.sv; edit='s/assign column_lower = target_column\[step\] < map_column;/assign column_lower = target_column[step] > map_column;/' ;;
        front_seam) file=erne_peak_seam.sv; edit='0,/target_row = 3'"'"'d7;/s//target_row = 3'"'"'d3;/' ;;
        fold_seam) file=erne_peak_seam.sv; edit='s/target_row = {1'"'"'b1, row\[1:0\]};/target_row = {1'"'"'b0, row[1:0]};/' ;;
        no_rounding) file=erne_peak_centroid.sv; edit='s/14'"'"'(negative ^ quotient\[0\])/14'"'"'(negative)/' ;;
        negative_exact) file=erne_peak_moment.sv; edit='s/(sum\[WIDTH\] || sum == '"'"'0)/sum[WIDTH]/' ;;
        positive_exact) file=erne_peak_moment.sv; edit='s/: !sum\[WIDTH\];/: (!sum[WIDTH] \&\& sum != '"'"'0);/' ;;
        peak_limit) file=erne_peak_engine.sv; edit='s/peaks_selected != 7'"'"'(erne_pkg::MAX_PEAKS)/peaks_selected != 7'"'"'d63/' ;;
        no_hold) file=erne_peak_engine.sv; edit='s/assign walk_hold = pending || (peak.*;/assign walk_hold = 1'"'"'b0;/'; message='peaks decided while another waited' ;;
        clear_in_search) file=erne_peak_engine.sv; edit='s/frame <= frame_number;/frame <= frame_number; clear_en <= 1'"'"'b1;/'; message='reads during the clear' ;;
        short_clear) file=erne_peak_engine.sv; edit='s/erne_pkg::BANK_WORDS - 1/erne_pkg::BANK_WORDS - 2/' ;;
      esac
      rm -rf "$out/mutant"
      mkdir -p "$out/mutant"
      cp "$root"/rtl/erne_peak_*.sv "$out/mutant/"
      sed -i "$edit" "$out/mutant/$file"
      if cmp -s "$root/rtl/$file" "$out/mutant/$file"; then
        echo "MUTANT NOT APPLIED $mutant"
        survivors=$((survivors + 1))
        continue
      fi
      build_verilator "$out/mutant" "$out/mutant_obj"
      "$out/mutant_obj/Vpeak_engine_tb" +frames="$frames" > "$out/mutant.$mutant.log" 2>&1 || true
      if passes "$out/mutant.$mutant.log" || ! grep -q "$message" "$out/mutant.$mutant.log"; then
        echo "SURVIVED mutant $mutant"
        survivors=$((survivors + 1))
      else
        echo "caught mutant $mutant: $(grep -m1 "$message" "$out/mutant.$mutant.log")"
      fi
    done
    [ "$survivors" -eq 0 ]
    ;;

  *)
    echo "usage: $0 [verilator|icarus|faults]"
    exit 2
    ;;
esac
