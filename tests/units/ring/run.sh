#!/bin/sh
# Ring node unit test. "./run.sh" runs the testbench on the RTL, "./run.sh mutants"
# runs it on deliberately broken copies of the node and fails if any of them passes.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/units/ring
mkdir -p "$out"

# The second run has a 1 MHz core clock, slow enough that a packet sent right
# behind another one always meets the open handshake.
slow_core=+core_period_ns=1000

simulate () {
  node_file=$1
  log=$2
  iverilog -g2012 -o "$out/sim.vvp" \
    "$root/rtl/erne_pkg.sv" "$node_file" "$root/rtl/erne_bit_sync.sv" "$root/rtl/erne_reset_sync.sv" \
    "$root/tests/units/ring/tb_ring_node.sv"
  vvp -n "$out/sim.vvp" > "$log" 2>&1 || true
  vvp -n "$out/sim.vvp" $slow_core > "$log.slow" 2>&1 || true
  grep -q "^PASS tb_ring_node" "$log" && grep -q "^PASS tb_ring_node" "$log.slow"
}

if [ "${1:-}" != "mutants" ]; then
  simulate "$root/rtl/erne_ring_node.sv" "$out/run.log" && status=0 || status=1
  for log in "$out/run.log" "$out/run.log.slow"; do
    grep -E "^(PASS|FAIL|ERROR|writes behind|slow core)" "$log" | head -20
  done
  exit $status
fi

# Each mutant names a fault the testbench must catch.
survivors=0
for mutant in no_commit_refusal keep_request_in_core_reset fetch_byte_order no_busy_refusal busy_without_handshake; do
  case $mutant in
    no_commit_refusal) edit='s/(commit_pending_ring \&\& ring_address_shadowed)/1'"'"'b0/' ;;
    keep_request_in_core_reset) edit='s/if (request_dropped || acknowledge_ring) begin/if (acknowledge_ring) begin/' ;;
    fetch_byte_order) edit='s/3'"'"'d2: fetch_byte = read_data\[31:24\]/3'"'"'d2: fetch_byte = read_data[7:0]/' ;;
    no_busy_refusal) edit='s/RING_OP_WRITE: status = (busy ||/RING_OP_WRITE: status = (1'"'"'b0 ||/' ;;
    busy_without_handshake) edit='s/assign busy = write_active || read_launch || request || acknowledge_ring;/assign busy = write_active || read_launch;/' ;;
  esac
  sed "$edit" "$root/rtl/erne_ring_node.sv" > "$out/$mutant.sv"
  if cmp -s "$root/rtl/erne_ring_node.sv" "$out/$mutant.sv"; then
    echo "MUTANT $mutant: edit did not apply"
    survivors=$((survivors + 1))
  elif simulate "$out/$mutant.sv" "$out/$mutant.log"; then
    echo "MUTANT $mutant: survived"
    survivors=$((survivors + 1))
  else
    echo "MUTANT $mutant: caught ($(cat "$out/$mutant.log" "$out/$mutant.log.slow" | grep -m1 -E '^(ERROR|FAIL)'))"
  fi
done
exit $survivors
