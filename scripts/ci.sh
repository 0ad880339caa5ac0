#!/usr/bin/env bash
# Continuous integration: model and unit tests, sign-off groups, the layout flow of
# both levels through detailed routing, early constraint checks, the layout and
# timing groups of sign-off on the routed levels, equivalence and the four-state run
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# One step: its log goes to build/ci, its tail to the console when it fails
step () {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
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

# Reference model and unit testbenches
step model python3 -m pytest -q tests/model
for unit in front bank ring peak top; do
  step "unit_$unit" tests/units/$unit/run.sh
done

# Sign-off: lock, design description, the top-level testbench, its coverage and its mutants, at each level
step signoff_head signoff_group "$log_dir/so_head" signoff/erne_head.toml --only lock,design,bench,coverage,mutants
step signoff_top signoff_group "$log_dir/so_top" signoff/erne_top.toml --only lock,design,bench,coverage,mutants

# Four-state run: no control output unknown after reset
step four_state scripts/four_state.sh

# Layout flow at full size: each level through detailed routing and GDS, the partition's views
# between them. The routed levels must show no router violation and no negative slack that
# tb/pending does not list.
step flow_head make gds-head views-head check-head
step early_head signoff run signoff/erne_head.toml --early build/erne_head/4_place.def
step routed_head python3 scripts/check_slack.py --hold build/erne_head/reports/6_final_slack.rpt build/erne_head/reports/6_final_shift_slack.rpt
step router_drc_head scripts/check_empty.sh build/erne_head/reports/5_route_drc.rpt build/erne_head/reports/5_route_antennas.rpt
step flow_top make gds-top check-top
step early_top signoff run signoff/erne_top.toml --early build/erne_top/4_place.def
step routed_top python3 scripts/check_slack.py --hold build/erne_top/reports/6_final_slack.rpt build/erne_top/reports/6_final_shift_slack.rpt
step router_drc_top scripts/check_empty.sh build/erne_top/reports/5_route_drc.rpt build/erne_top/reports/5_route_antennas.rpt

# Sign-off's layout and constraint groups on the routed levels: legal placement and macros, supplies
# on their nets, every net routed, no unconstrained endpoint and no exception that matches nothing
layout_groups=placement,macros,grid,routing,antenna,constrained,exceptions
step layout_head signoff_group "$log_dir/lay_head" signoff/erne_head.toml --only $layout_groups
step layout_top signoff_group "$log_dir/lay_top" signoff/erne_top.toml --only $layout_groups

# Equivalence of each level's last netlist with its RTL
step equivalence_head make equivalence-head EQ_STAGE=6_final
step equivalence_top make equivalence-top EQ_STAGE=6_final

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
