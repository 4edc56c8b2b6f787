#!/bin/sh
# Run one Murphi model
#
# Usage: run_model.sh NAME [FAULT]
# With FAULT 0 (the default) the model must pass. With a planted fault the
# check must find an error, or the run fails.

set -eu

name=$1
fault=${2:-0}
model_dir=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$model_dir/../build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

# Check for the model checker
if ! command -v rumur >/dev/null 2>&1; then
  echo "model: rumur not found; install the Debian package rumur" >&2
  exit 2
fi

mkdir -p "$out"

# Plant the fault
if [ "$fault" = 0 ]; then
  run=$name
  cp "$model_dir/$name.m" "$out/$run.m"
else
  run=${name}_fault$fault
  sed "s/^  FAULT: 0;/  FAULT: $fault;/" "$model_dir/$name.m" > "$out/$run.m"
  if ! grep -q "^  FAULT: $fault;" "$out/$run.m"; then
    echo "model: $run: could not plant fault $fault" >&2
    exit 2
  fi
fi

# Generate and compile the verifier
echo "model: $run: generating C"
rumur --quiet --colour off --threads "$threads" --deadlock-detection stuck \
  --output "$out/$run.c" "$out/$run.m"
echo "model: $run: compiling"
cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread

# Check, with the time limit
echo "model: $run: checking, limit $limit s"
started=$(date +%s)
status=0
timeout "$limit" "$out/$run" > "$out/$run.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - started ))
states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$run.log" | tail -n 1)
found=$(awk '/error trace for the error/ { marked = 1; next } marked && NF { sub(/^[ \t]+/, ""); print; exit }' "$out/$run.log")

if [ "$status" = 124 ]; then
  echo "model: $run: FAIL, time limit of $limit s reached (log $out/$run.log)"
  exit 1
fi

if [ "$fault" = 0 ]; then
  if [ "$status" = 0 ] && grep -q 'No error found' "$out/$run.log"; then
    echo "model: $run: PASS, $states states, $elapsed s"
    exit 0
  fi
  echo "model: $run: FAIL, $found (trace in $out/$run.log)"
  exit 1
fi

if [ "$status" = 1 ] && grep -q 'error(s) found' "$out/$run.log"; then
  echo "model: $run: fault caught, $found, after $states states"
  exit 0
fi
echo "model: $run: FAIL, planted fault $fault not caught (log $out/$run.log)"
exit 1
