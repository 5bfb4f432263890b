#!/bin/bash
# Scan shift of the stitched netlist in Poppy; with --cut N, passes only if a cut chain N fails
set -euo pipefail
cd "$(dirname "$0")/.."

work=${SCAN_WORK:-build/scan_shift}
prepare=()
judge=()
if [ "${1:-}" = "--cut" ]; then
  work=$work/cut$2
  prepare+=(--cut "$2")
  judge+=(--expect-cut "$2")
  shift 2
fi

python3 scripts/scan_shift.py prepare --work "$work" "${prepare[@]}" "$@"

# The kit's cell models run without delays or timing checks.
status=0
poppy sim --threads "${SIM_THREADS:-2}" -f "$work/files.f" --top drs_scan_shift_tb \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify $(cat "$work/plusargs") > "$work/sim.log" 2>&1 || status=$?
echo "scan_shift: simulator exit $status, log in $work/sim.log"
python3 scripts/scan_shift.py judge "$work/sim.log" --status "$status" "${judge[@]}"
