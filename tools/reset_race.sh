#!/bin/bash
# Four-state Poppy runs of a reset of one domain against a capture in the other, one run a case
# --design FILE, given first, runs the RTL that FILE lists instead of design.json's.
set -euo pipefail
cd "$(dirname "$0")/.."

work=${RESET_RACE_WORK:-build/reset_race}
design=design.json
if [ "${1:-}" = "--design" ]; then
  design=$2
  shift 2
fi
mkdir -p "$work"

# models, then the listed RTL and the test
python3 scripts/rtl_files.py | grep -v "^$(pwd -P)/rtl/" > "$work/files.f"
python3 -c 'import json, os, sys
files = json.load(open(sys.argv[1]))["files"]
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit(f"reset_race: {missing[0]} of {sys.argv[1]} is missing")
print("\n".join(os.path.abspath(name) for name in files))' "$design" >> "$work/files.f"
realpath tests/drs_reset_race_tb.sv >> "$work/files.f"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# race, edge and offsets before that edge in ps
cases=(
  "core_write claim 300" "core_write claim 800"
  "core_write wait 300" "core_write wait 800"
  "core_write ack 300" "core_write ack 800"
  "core_write answer 300" "core_write answer 800"
  "core_read ack 300" "core_read ack 800"
  "core_read answer 300" "core_read answer 800"
  "ring_write copy 300"
  "ring_write take 300" "ring_write take 700" "ring_write take 2000"
  "ring_write done 300"
)

failed=0
for entry in "${cases[@]}"; do
  read -r race edge offset <<< "$entry"
  log=$work/${race}_${edge}_${offset}.log
  status=0
  timeout 120 poppy sim --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" -f "$work/files.f" --top drs_reset_race_tb \
    -DFUNCTIONAL -DUNIT_DELAY= -nospecify +race="$race" +edge="$edge" +offset_ps="$offset" \
    +period_ns="$period" "$@" > "$log" 2>&1 || status=$?
  seen=$(grep -oE '^RESET RACE (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$seen" = "RESET RACE PASS" ]; then
    echo "reset_race: $race $edge -$offset ps: PASS"
  else
    failed=$((failed + 1))
    echo "reset_race: $race $edge -$offset ps: FAIL (simulator exit $status, ${seen:-no verdict}), log in $log"
    grep -m 1 '^error:' "$log" || true
  fi
done

echo "reset_race: $(( ${#cases[@]} - failed )) passed, $failed failed, at $period ns from $design"
if [ "$failed" -ne 0 ]; then
  echo "reset_race: FAIL"
  exit 1
fi
echo "reset_race: PASS"
