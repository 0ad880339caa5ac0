#!/usr/bin/env bash
# Each named report must exist and list nothing (router DRC, antennas)
status=0
for report in "$@"; do
  if [ ! -f "$report" ]; then
    echo "FAIL $report: missing"
    status=1
  elif [ -s "$report" ]; then
    echo "FAIL $report: $(grep -c . "$report") lines of violations"
    head -5 "$report"
    status=1
  else
    echo "PASS $report: empty"
  fi
done
exit $status
