#!/usr/bin/env bash
# Four-state simulation of the reset check
# Usage: tools/xprop.sh FILES.f TOP SEED LOG [PLUSARG...]
set -euo pipefail

files=${1:?file list}
top=${2:?top module}
seed=${3:?seed}
log=${4:?log file}
shift 4

# Run the cell models without their timing paths, from X at every register
poppy sim -nospecify -f "$files" --top "$top" --seed "$seed" "$@" > "$log" 2>&1
