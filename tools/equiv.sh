#!/usr/bin/env bash
# Equivalence of a netlist against the RTL or a reference netlist
set -euo pipefail

# Arguments: netlist, synthesis folder with its stages, work folder, and a
# reference netlist that takes the place of the RTL when given
netlist=$1
stages=$2
work=$3
reference=${4:-}
mkdir -p "$work/in"
work=$(realpath "$work")

# The checker refuses a path through a link and inputs in its working folder.
cd "$work"
rm -rf in/*
cp -r "$(realpath "$OLDPWD/$stages/stages")" in/stages
cp -r "$(realpath "$OLDPWD/$stages/hints")" in/hints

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
if [ -n "$reference" ]; then
  echo "equiv: writing the reference from $reference"
  strip_scan_out "$OLDPWD/$reference" in/ref.v
else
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
fi

# Netlist without the scan outputs
echo "equiv: writing the netlist copy"
strip_scan_out "$OLDPWD/$netlist" in/net.v

# Values that the RTL leaves open may take any value in the netlist
golden_x=free
if [ -z "$reference" ] && grep -qE '^(x|undriven|full_case|parallel_case) ' in/findings.txt; then
  golden_x=dont_care
fi

# A reference netlist is read as cells of the libraries, with the macros among them.
if [ -n "$reference" ]; then
  inputs=("  - ['in/ref.v']" "  - ['in/net.v']")
  coarse_cells=false
else
  inputs=("  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']")
  coarse_cells=true
fi

# Job, with the keys that the synthesis hints ask for
{
  echo "input_paths:"
  printf '%s\n' "${inputs[@]}"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files: [$(for lib in $LIBERTY_FILES; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  sed -n 's/^# the job needs //p' in/hints/hints.lec
  echo "coarse_cells: $coarse_cells"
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
