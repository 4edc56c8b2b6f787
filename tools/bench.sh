#!/usr/bin/env bash
# Testbench run in the simulator
# Usage: tools/bench.sh WIDTH TEST SEED LOG FILE...
set -euo pipefail

width=${1:?builder width, 32 or 16}
test=${2:?run name}
seed=${3:?seed}
log=${4:?log file}
shift 4

# Add the 16-byte width's second top where asked
tops=(--top txp_tb)
if [ "$width" = 16 ]; then
  tops+=(--top builder16)
elif [ "$width" != 32 ]; then
  echo "bench.sh: builder width $width is neither 32 nor 16" >&2
  exit 2
fi

# Compile and run in the log's folder, which keeps the simulator's work files
cd "$(dirname "$log")"
poppy sim --timescale 1ns/1ps "$@" "${tops[@]}" +test="$test" +seed="$seed" > "$(basename "$log")" 2>&1
