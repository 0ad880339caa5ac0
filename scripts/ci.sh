#!/usr/bin/env bash
# Continuous integration: model and unit tests, sign-off groups, the layout flow of
# both levels through detailed routing, early constraint checks, the layout and
# timing groups of sign-off on the routed levels, equivalence and the four-state run.
# Two lanes run side by side: the layout flow on cores 0-7, the tests and the checks
# of finished layouts on cores 8-14.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
results=$log_dir/results
: > "$results"

# One step: its log goes to build/ci, its tail to the console when it fails, its verdict to the
# results file, and a marker for the steps of the other lane that wait on it
step () {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" | tee -a "$results"
  else
    {
      echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
      tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    } | tee -a "$results"
  fi
  touch "$log_dir/$name.done"
}

# Waits for a step of the other lane, whatever its verdict, for 150 minutes at most; the steps
# after it then run on what is there and fail on what is missing
after () {
  local waited=0
  while [ ! -e "$log_dir/$1.done" ]; do
    if [ $waited -ge 9000 ]; then
      echo "FAIL wait_$1 (9000 s): step $1 of the layout lane did not end" | tee -a "$results"
      return 1
    fi
    sleep 10
    waited=$((waited + 10))
  done
}

# Sign-off's own verdict line decides: PARTIAL and OPEN pass, FAIL and ERROR do not
signoff_group () {
  local out=$1
  shift
  signoff run "$@" --out "$out"
  local status=$?
  tail -1 "$out"/*.log 2>/dev/null | true
  return $status
}

tests_cpus=8-14
on_tests () {
  taskset -c $tests_cpus "$@"
}

# Layout lane: each level through detailed routing and GDS, the partition's views between them,
# and the floorplan check failing on the partition without its Metal5 straps over the logic.
# The routed levels must show no router violation and no negative slack that tb/pending does not
# list. Then sign-off's layout and constraint groups on the top: legal placement and macros,
# supplies on their nets, every net routed, no unconstrained endpoint and no exception that
# matches nothing; the groups run in two halves side by side, the routing check (about 9 minutes
# on four cores) in one and the timing groups (about as long) in the other. Then the kit update:
# the derived kit and its bad inputs, the ECO levels' corner wires and their bad copies, the
# partition's ECO, no banned cell left in it, the floorplan check failing on a moved macro, and
# the top's ECO up to its global route. Last the
# metal-only ECO: its instance check and GDS comparison failing on a moved cell, and both levels'
# patches up to their global route.
layout_groups_a=placement,macros,grid,routing
layout_groups_b=antenna,constrained,exceptions
layout_lane () {
  step flow_head make gds-head views-head check-head CPUS=0-7 THREADS=8
  step spares_head make check-spares-head check-spares-broken
  step grid_broken make check-grid-broken
  step flow_top make gds-top check-top CPUS=0-7 THREADS=8
  step spares_top make check-spares-top
  step early_top taskset -c 0-7 signoff run signoff/erne_top.toml --early build/erne_top/4_place.def
  step routed_top python3 scripts/check_slack.py --hold build/erne_top/reports/6_final_slack.rpt build/erne_top/reports/6_final_shift_slack.rpt
  step router_drc_top scripts/check_empty.sh build/erne_top/reports/5_route_drc.rpt build/erne_top/reports/5_route_antennas.rpt
  step layout_top_a taskset -c 0-3 bash -c "$(declare -f signoff_group); signoff_group $log_dir/lay_top_a signoff/erne_top.toml --only $layout_groups_a" &
  step layout_top_b taskset -c 4-7 bash -c "$(declare -f signoff_group); signoff_group $log_dir/lay_top_b signoff/erne_top.toml --only $layout_groups_b"
  wait
  step kit_eco make kit-eco kit-eco-broken kit-corners kit-corners-broken
  step eco_head make eco-head eco-views-head CPUS=0-7 THREADS=8
  step eco_banned_head python3 scripts/count_banned.py build/erne_head_eco/6_final.def
  step eco_frozen_broken make check-frozen-broken
  # The top's ECO runs up to the global route of its changed nets. Its detailed routes, final
  # files and shift-mode step take 8 minutes more, which make signoff runs.
  step eco_top_global make eco-top-global CPUS=0-7 THREADS=8
  step metal_eco_checks_broken make metal-eco-checks-broken CPUS=0-7 THREADS=8
  step metal_eco_head_global make metal-eco-head-global CPUS=0-7 THREADS=8
  step metal_eco_top_global make metal-eco-top-global CPUS=0-7 THREADS=8
}

# Test lane: reference model, unit testbenches, sign-off's lock, design, bench, coverage and
# mutant groups at each level, the four-state run and its clock assertions on two mutants, the
# read_reset test and the ring output timing monitor each failing on its patched ring RTL; then
# the partition's routed checks once its layout is done, and both levels' equivalence of their
# last netlist with the RTL once the top's is
test_lane () {
  step model on_tests python3 -m pytest -q tests/model
  for unit in front bank ring peak top; do
    step "unit_$unit" on_tests tests/units/$unit/run.sh
  done
  step signoff_head on_tests bash -c "$(declare -f signoff_group); signoff_group $log_dir/so_head signoff/erne_head.toml --only lock,design,bench,coverage,mutants"
  step signoff_top on_tests bash -c "$(declare -f signoff_group); signoff_group $log_dir/so_top signoff/erne_top.toml --only lock,design,bench,coverage,mutants"
  step four_state on_tests scripts/four_state.sh
  step clock_assertions on_tests scripts/clock_assertions.sh
  step read_reset_broken on_tests make bench-read-reset-broken
  step core_ready_broken on_tests make bench-core-ready-broken
  after flow_head
  step early_head on_tests signoff run signoff/erne_head.toml --early build/erne_head/4_place.def
  step routed_head python3 scripts/check_slack.py --hold build/erne_head/reports/6_final_slack.rpt build/erne_head/reports/6_final_shift_slack.rpt
  step router_drc_head scripts/check_empty.sh build/erne_head/reports/5_route_drc.rpt build/erne_head/reports/5_route_antennas.rpt
  step layout_head on_tests bash -c "$(declare -f signoff_group); signoff_group $log_dir/lay_head signoff/erne_head.toml --only placement,macros,grid,routing,antenna,constrained,exceptions"
  # Equivalence runs make, which must not run beside the layout lane's make on the same stage files
  after flow_top
  step equivalence_head make equivalence-head EQ_STAGE=6_final CPUS=$tests_cpus THREADS=7
  step equivalence_top make equivalence-top EQ_STAGE=6_final CPUS=$tests_cpus THREADS=7
}

layout_lane &
layout_pid=$!
test_lane
wait $layout_pid

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
failures=($(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$results"))
echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
