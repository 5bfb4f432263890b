#!/bin/bash
# Four-state Poppy run of the RTL through reset; with --bad, passes only if a run without reset fails
# --design FILE, given first, runs the RTL that FILE lists instead of design.json's.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${RESET_X_WORK:-build/reset_x}
plusargs=()
expect=PASS
design=
if [ "${1:-}" = "--design" ]; then
  design=$2
  shift 2
fi
if [ "${1:-}" = "--bad" ]; then
  work=$work/bad
  plusargs+=(+skip_reset)
  expect=FAIL
  shift
fi
mkdir -p "$work"
if [ -z "$design" ]; then
  python3 scripts/rtl_files.py tests/drs_reset_x_tb.sv > "$work/files.f"
else
  # models, then the listed RTL
  python3 scripts/rtl_files.py | grep -v "^$(pwd -P)/rtl/" > "$work/files.f"
  python3 -c 'import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit(f"reset_x: {missing[0]} of {sys.argv[1]} is missing")
print("\n".join(os.path.abspath(name) for name in files))' "$design" >> "$work/files.f"
  realpath tests/drs_reset_x_tb.sv >> "$work/files.f"
fi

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
