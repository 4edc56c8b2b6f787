#!/usr/bin/env bash
# Equivalence of the last netlist against the RTL
set -euo pipefail

# Arguments: netlist, synthesis folder with its stages, work folder
netlist=$1
stages=$2
work=$3
mkdir -p "$work/in"
work=$(realpath "$work")

# The checker refuses a path through a link and inputs in its working folder.
cd "$work"
rm -rf in/*
cp -r "$(realpath "$OLDPWD/$stages/stages")" in/stages
cp -r "$(realpath "$OLDPWD/$stages/hints")" in/hints

# Reference without the scan outputs, which the RTL ties low and layout stitches
echo "equiv: writing the reference"
libs=()
for lib in $LIBERTY_FILES; do
  libs+=(--lib "$lib")
done
files=()
for file in $RTL_FILES; do
  files+=("$OLDPWD/$file")
done
params=()
if [ -n "${BUILDER_BYTES:-}" ]; then
  params+=(-G "BUILDER_BYTES=$BUILDER_BYTES")
fi
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" --remove-port 'scan_out' --findings in/findings.txt \
  -o in/ref.v "${params[@]}" "${files[@]}" > ref.log 2>&1

# Netlist without the scan outputs and without cells that have no function
echo "equiv: writing the netlist copy"
python3 - "$OLDPWD/$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY

# Values that the RTL leaves open may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
fi

# Job, with the keys that the synthesis hints ask for
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: [$(for lib in $LIBERTY_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  sed -n 's/^# the job needs //p' in/hints/hints.lec
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_host, clk_mac, clk_ahb]"
  echo "constants: {scan_en: 0}"
  echo "control_rule: off"
  echo "ignored_cells: [$IGNORED_CELLS]"
  echo "hints: ['in/hints', 'in/stages']"
  echo "budget_wall_s: $BUDGET_WALL_S"
  echo "threads: $THREADS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof
echo "equiv: proving"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "equiv: no proof (exit $status)"
  exit 1
fi
echo "equiv: proved"
