#!/usr/bin/env bash
# Probe run of one unit in the simulator
# Usage: tools/probe.sh TOP LOG FILE...
set -euo pipefail

top=${1:?top module}
log=${2:?log file}
shift 2

# Compile and run in the log's folder, which keeps the simulator's work files
cd "$(dirname "$log")"
poppy sim "$@" --top "$top" > "$(basename "$log")" 2>&1
