#!/bin/bash
# Four-state Poppy run of the RTL through reset; with --bad, passes only if a run without reset fails
set -euo pipefail
cd "$(dirname "$0")/.."

work=${RESET_X_WORK:-build/reset_x}
plusargs=()
expect=PASS
if [ "${1:-}" = "--bad" ]; then
  work=$work/bad
  plusargs+=(+skip_reset)
  expect=FAIL
  shift
fi
mkdir -p "$work"
python3 scripts/rtl_files.py tests/drs_reset_x_tb.sv > "$work/files.f"

status=0
poppy sim --threads "${SIM_THREADS:-2}" -f "$work/files.f" --top drs_reset_x_tb \
  -DFUNCTIONAL -DUNIT_DELAY= -nospecify "${plusargs[@]}" "$@" > "$work/sim.log" 2>&1 || status=$?
seen=$(grep -oE '^RESET X (PASS|FAIL)' "$work/sim.log" | tail -n 1 || true)
echo "reset_x: simulator exit $status, ${seen:-no verdict}, log in $work/sim.log"

if [ "$expect" = PASS ] && [ "$status" -eq 0 ] && [ "$seen" = "RESET X PASS" ]; then
  echo "reset_x: PASS"
elif [ "$expect" = FAIL ] && [ "$status" -ne 0 ] && [ "$seen" = "RESET X FAIL" ]; then
  echo "reset_x: PASS, the run without reset failed"
else
  echo "reset_x: FAIL"
  exit 1
fi
