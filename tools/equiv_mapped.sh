#!/usr/bin/env bash
# Equivalence of a routed ECO netlist against the RTL, through its synthesized netlist

# The job takes golden_x: free whatever the findings say. Under dont_care the checker leaves the middle
# netlist out and tries the link from the RTL to the routed netlist alone, which ends without a proof.
set -euo pipefail

# Arguments: routed netlist, synthesis folder with its stages and hints, work
# folder, and the synthesized netlist of the same synthesis run
netlist=$1
synth=$2
work=$3
middle=$4
mkdir -p "$work/in"
work=$(realpath "$work")

# Paths as given, from the folder of the call
from_call() {
  case $1 in
    /*) echo "$1" ;;
    *) echo "$OLDPWD/$1" ;;
  esac
}

# The checker refuses a path through a link and inputs in its working folder.
cd "$work"
rm -rf in/*
# The hints folder of the synthesis holds the stages and ladder.txt as well.
cp -r "$(realpath "$(from_call "$synth")/hints")" in/hints

# Drop the scan outputs of a netlist copy, since only layout stitches them
strip_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
}

# Reference without the scan outputs, which the RTL ties low and layout stitches
echo "equiv_mapped: writing the reference"
libs=()
for lib in $LIBERTY_FILES; do
  libs+=(--lib "$lib")
done
files=()
for file in $RTL_FILES; do
  files+=("$(from_call "$file")")
done
params=()
if [ -n "${BUILDER_BYTES:-}" ]; then
  params+=(-G "BUILDER_BYTES=$BUILDER_BYTES")
fi
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" --remove-port 'scan_out' --findings in/findings.txt \
  -o in/ref.v "${params[@]}" "${files[@]}" > ref.log 2>&1

echo "equiv_mapped: writing the netlist copies"
strip_scan_out "$(from_call "$netlist")" in/net.v
# The middle netlist lies beside hints.lec, as the checker wants it.
strip_scan_out "$(from_call "$middle")" in/hints/synthesized.v
{
  echo "middle synthesized synthesized.v $DESIGN_TOP"
  echo "chain synthesized"
} >> in/hints/hints.lec

# Job, with the keys that the synthesis hints ask for
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: [$(for lib in $LIBERTY_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  sed -n 's/^# the job needs //p' in/hints/hints.lec
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_host, clk_mac, clk_ahb]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "ignored_cells: [$IGNORED_CELLS]"
  echo "hints: ['in/hints']"
  echo "budget_wall_s: $BUDGET_WALL_S"
  echo "threads: $THREADS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof
echo "equiv_mapped: proving"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
echo "$status" > status
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv_mapped: no proof (exit $status)"
  exit 1
fi
echo "equiv_mapped: proved"
