#!/bin/sh
# Ring node unit test. "./run.sh" runs the testbench on the RTL, "./run.sh mutants"
# runs it on deliberately broken copies of the node and fails if any of them passes.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/units/ring
mkdir -p "$out"

simulate () {
  node_file=$1
  log=$2
  iverilog -g2012 -o "$out/sim.vvp" \
    "$root/rtl/erne_pkg.sv" "$node_file" "$root/rtl/erne_bit_sync.sv" "$root/rtl/erne_reset_sync.sv" \
    "$root/tests/units/ring/tb_ring_node.sv"
  vvp -n "$out/sim.vvp" > "$log" 2>&1 || true
  grep -q "^PASS tb_ring_node" "$log"
}

if [ "${1:-}" != "mutants" ]; then
  simulate "$root/rtl/erne_ring_node.sv" "$out/run.log" && status=0 || status=1
  grep -E "^(PASS|FAIL|ERROR)" "$out/run.log" | head -20
  exit $status
fi

# Each mutant names a fault the testbench must catch.
survivors=0
for mutant in no_commit_refusal keep_request_in_core_reset fetch_byte_order no_busy_refusal; do
  case $mutant in
    no_commit_refusal) edit='s/(commit_pending_ring \&\& ring_address_shadowed)/1'"'"'b0/' ;;
    keep_request_in_core_reset) edit='s/if (!core_ready_ring || acknowledge_ring) begin/if (acknowledge_ring) begin/' ;;
    fetch_byte_order) edit='s/3'"'"'d2: fetch_byte = read_data\[31:24\]/3'"'"'d2: fetch_byte = read_data[7:0]/' ;;
    no_busy_refusal) edit='s/RING_OP_WRITE: status = (busy ||/RING_OP_WRITE: status = (1'"'"'b0 ||/' ;;
  esac
  sed "$edit" "$root/rtl/erne_ring_node.sv" > "$out/$mutant.sv"
  if cmp -s "$root/rtl/erne_ring_node.sv" "$out/$mutant.sv"; then
    echo "MUTANT $mutant: edit did not apply"
    survivors=$((survivors + 1))
  elif simulate "$out/$mutant.sv" "$out/$mutant.log"; then
    echo "MUTANT $mutant: survived"
    survivors=$((survivors + 1))
  else
    echo "MUTANT $mutant: caught ($(grep -m1 -E '^(ERROR|FAIL)' "$out/$mutant.log"))"
  fi
done
exit $survivors
