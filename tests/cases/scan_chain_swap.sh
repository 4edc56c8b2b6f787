#!/usr/bin/env bash
# Scan shift simulation against a chain list with two positions exchanged
# Usage: tests/cases/scan_chain_swap.sh NETLIST CHAINS [options of scripts/scan_shift_sim]
set -euo pipefail

netlist=${1:?netlist}
chains=${2:?chain list}
shift 2
work=$(dirname "$chains")/scan_chain_swap
mkdir -p "$work"
bad=$work/scan_chains.txt

# Exchange the instances at positions 3 and 4 of chain 0
awk '
  $1 == "0" && $2 == "3" { third = $3 }
  $1 == "0" && $2 == "4" { fourth = $3 }
  { lines[NR] = $0 }
  END {
    if (third == "" || fourth == "") { print "scan_chain_swap: chain 0 is too short" > "/dev/stderr"; exit 1 }
    for (n = 1; n <= NR; n++) {
      split(lines[n], field, " ")
      if (field[1] == "0" && field[2] == "3") { print "0 3 " fourth " " field[4]; continue }
      if (field[1] == "0" && field[2] == "4") { print "0 4 " third " " field[4]; continue }
      print lines[n]
    }
  }
' "$chains" > "$bad"
echo "scan_chain_swap: wrote $bad"

# The simulation must fail on chain 0 alone
set +e
output=$(scripts/scan_shift_sim --netlist "$netlist" --chains "$bad" --work "$work" "$@" 2>&1)
status=$?
set -e
echo "$output" | grep "^scan_shift_sim: \(PASS\|FAIL\|ERROR\|[0-9]\)" || true
if [[ $status -ne 1 ]] || ! grep -q "FAIL chain 0:.* [1-9][0-9]* flop mismatches" <<< "$output" \
    || grep -q "FAIL chain [1-9]" <<< "$output"; then
  echo "scan_chain_swap: FAIL, the simulation exited $status and did not single out chain 0"
  exit 1
fi
echo "scan_chain_swap: PASS, the simulation rejected the exchanged positions"
