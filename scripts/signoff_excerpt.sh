#!/bin/sh
# Run record excerpt of a make signoff log
set -eu

# Keep the verdicts and the summary lines of the project's checks
if [ $# -ne 2 ] || [ ! -f "$2" ]; then
    echo "usage: scripts/signoff_excerpt.sh HEADER LOG" >&2
    exit 2
fi
echo "# $1"
grep -E '^(SIGNOFF |\[check\]|\[flow\]|\[eco\]|slice |[0-3] [0-2] (setup|hold) |ok |FAIL |info (utilization|density +mean)|check_floorplan: |flat timing: (PASS|FAIL)$|btag_(engine|top) +V|both levels|ir drop: |bus plan: [0-9]|bus plan: (PASS|FAIL)|fourstate: (PASS|FAIL)|broadcast latency: [0-9]|broadcast latency: (PASS|FAIL|the)|scan shift: chain|scan btag_[a-z]*: (PASS|FAIL)|check-[a-z-]*: |handoff: |func +ss_100C_1v60 (ring_)?clk insertion +FAIL|exit )' "$2"
