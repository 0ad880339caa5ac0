#!/usr/bin/env bash
# The RTL's clock assertions must fail on the two clock mutants that no port shows
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/clock_assertions
rm -rf "$build"
mkdir -p "$build"

# Each mutant: its name, file, the line as written and as mutated, and the assertion's message
names=(bank_write_clock_edge merge_clock_gate_open)
files=(rtl/erne_sram_2p_512x32.sv rtl/erne_top_core.sv)
originals=("    .B_CLK(clk)," "    .enable    (frame_start || frame_active),")
mutations=("    .B_CLK(~clk)," "    .enable    (1'b1),")
messages=("port-B clock out of phase with port A" "merge clock gate open outside frame work")

failed=0
for index in "${!names[@]}"; do
  name=${names[$index]}
  file=${files[$index]}
  original=${originals[$index]}
  mutated=${mutations[$index]}
  message=${messages[$index]}
  copy=$build/$name
  mkdir -p "$copy"
  cp -r rtl tb scripts tools designs "$copy/"

  # Exactly one line changes, or the copy tests nothing
  if [ "$(grep -cxF -- "$original" "$copy/$file")" != 1 ]; then
    echo "FAIL $name: '$original' is not in $file once"
    failed=$((failed + 1))
    continue
  fi
  python3 - "$copy/$file" "$original" "$mutated" <<'EOF'
import sys
path, original, mutated = sys.argv[1:]
lines = open(path).read().split("\n")
open(path, "w").write("\n".join(mutated if line == original else line for line in lines))
EOF

  (cd "$copy" && scripts/four_state.sh > four_state.out 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -qF "$message" "$copy/build/four_state/four_state.log"; then
    echo "PASS $name: the four-state run fails on '$message'"
  else
    echo "FAIL $name: the four-state run exited $status without '$message'"
    failed=$((failed + 1))
  fi
done

echo "$(( ${#names[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
