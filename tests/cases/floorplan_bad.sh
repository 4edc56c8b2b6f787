#!/usr/bin/env bash
# Floorplan check on a broken layout
# Usage: tests/cases/floorplan_bad.sh PLACED.def [options of scripts/check_floorplan.py]
set -euo pipefail

good=${1:?placed DEF}
shift
bad=$(dirname "$good")/floorplan_bad.def

# Turn the first macro by 90 degrees and move the first host pin to the east edge
awk '
  /^DIEAREA/ { die_x = $7 }
  /^COMPONENTS/ { section = "components" }
  /^PINS/ { section = "pins" }
  /^END / { section = "" }
  section == "components" && !turned && / (fakeram|fakeregfile)[0-9a-z_]* / {
    sub(/\) (N|FN) ;/, ") E ;"); turned = 1
  }
  section == "pins" && /^ *- host_/ && !moved { moving = 1 }
  moving && /PLACED \(/ {
    sub(/PLACED \( -?[0-9]+/, "PLACED ( " die_x); moving = 0; moved = 1
  }
  { print }
  END { if (!turned || !moved) { print "floorplan_bad: no macro or host pin to edit" > "/dev/stderr"; exit 1 } }
' "$good" > "$bad"
echo "floorplan_bad: wrote $bad"

# The check must fail on exactly these
set +e
output=$(scripts/check_floorplan.py "$bad" "$@" 2>&1)
status=$?
set -e
echo "$output" | grep "^check_floorplan: \(FAIL\|ERROR\)" || true
failed=0
grep -q "FAIL macro .*orientation R" <<< "$output" || failed=1
grep -q "FAIL pins host_\* on the west edge" <<< "$output" || failed=1
if [[ $status -ne 1 || $failed -ne 0 ]]; then
  echo "floorplan_bad: FAIL, the check exited $status and missed a fault"
  exit 1
fi
echo "floorplan_bad: PASS, the check failed on the turned macro and the moved pin"
