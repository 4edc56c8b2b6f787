#!/usr/bin/env bash
# Layout targets on a routed design without its M7 bands
# Usage: tests/cases/targets_bad.sh ROUTED.odb FLOORPLAN.odb
set -euo pipefail

routed=${1:?routed database}
floorplan=${2:?floorplan database}
work=build/own-checks/targets_bad
mkdir -p "$work"
pnr=${PNR:-$(sed -n 's/^PNR = //p' tools/tools.mk | sed 's/\$(THREADS)/1/')}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# Remove every M7 routing blockage from a copy of the database
cat > "$work/edit.tcl" <<'TCL'
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DATABASE)
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "targets_bad: removed $removed M7 blockages"
write_db $::env(OUT)
TCL
DATABASE=$routed OUT=$work/route.odb $pnr "$work/edit.tcl" > "$work/edit.log" 2>&1
grep '^targets_bad:' "$work/edit.log"

# The check must fail on the M7 target and on nothing else
set +e
output=$(scripts/targets --routed "$work/route.odb" --floorplan "$floorplan" --work "$work" 2>&1)
status=$?
set -e
echo "$output" | grep -E 'MISSED|^targets:'
missed=$(echo "$output" | grep -c 'MISSED' || true)
if [[ $status -eq 1 ]] && echo "$output" | grep -q '^M7 tracks kept .*MISSED' && [[ $missed -eq 1 ]]; then
  echo "targets_bad: PASS, the check failed on the M7 target alone (exit $status)"
else
  echo "targets_bad: FAIL, exit $status with $missed targets missed"
  exit 1
fi
