#!/bin/sh
# Vote bank unit test with the PDK's macro and clock gate models. "./run.sh"
# runs the testbench on the RTL, "./run.sh mutants" runs it on deliberately
# broken copies of the bank and fails if any of them passes.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/units/bank
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

simulate () {
  bank_file=$1
  log=$2
  plusargs=${3:-}
  # Icarus cannot run the wrapper's concurrent assertion and passes over it
  iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o "$out/sim.vvp" \
    "$bank_file" "$root/rtl/erne_clock_gate.sv" "$root/rtl/erne_sram_2p_512x32.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$root/tests/units/bank/tb_bank.sv" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; return 1; }
  vvp -n "$out/sim.vvp" $plusargs > "$log" 2>&1 || true
  grep -q "^PASS tb_bank" "$log"
}

if [ "${1:-}" != "mutants" ]; then
  simulate "$root/rtl/erne_bank.sv" "$out/run.log" && status=0 || status=1
  grep -E "^(PASS|FAIL|ERROR|forwarded)" "$out/run.log" | head -20
  exit $status
fi

# Each mutant names a fault the testbench must catch.
survivors=0
for mutant in no_collision_forward no_saturation oldest_first no_read_clock no_clear_forward; do
  case $mutant in
    no_collision_forward) edit='s/assign hit_forward1 = forward1_valid \&\&/assign hit_forward1 = 1'"'"'b0 \&\&/' ;;
    no_saturation) edit='s/assign saturated = sum\[32\] ?/assign saturated = 1'"'"'b0 ?/' ;;
    oldest_first) edit='s/select_write <= access_valid \&\& hit_add;/select_write <= access_valid \&\& hit_add \&\& !hit_write;/' ;;
    no_read_clock) edit='s/|| read_pending$//' ;;
    no_clear_forward) edit='s/write_word <= clear_en ? clear_word : add_word;/write_word <= add_word;/' ;;
  esac
  sed "$edit" "$root/rtl/erne_bank.sv" > "$out/$mutant.sv"
  if cmp -s "$root/rtl/erne_bank.sv" "$out/$mutant.sv"; then
    echo "MUTANT $mutant: edit did not apply"
    survivors=$((survivors + 1))
  elif simulate "$out/$mutant.sv" "$out/$mutant.log"; then
    echo "MUTANT $mutant: survived"
    survivors=$((survivors + 1))
  else
    echo "MUTANT $mutant: caught ($(grep -m1 -E '^(ERROR|FAIL)' "$out/$mutant.log"))"
  fi
done

# A read presented while an update is in flight must be reported.
if simulate "$root/rtl/erne_bank.sv" "$out/overlap.log" +overlap; then
  echo "STIMULUS overlap: not reported"
  survivors=$((survivors + 1))
else
  echo "STIMULUS overlap: reported ($(grep -m1 -E '^(ERROR|FAIL)' "$out/overlap.log"))"
fi
exit $survivors
