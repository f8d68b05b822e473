#!/usr/bin/env bash
# Four-state simulation run
set -u

files=$1
top=$2
log=$3
kind=${4:-rtl}
simulator=${SIM:-poppy}

# Gate netlists run without their timing blocks
options=(--threads "${THREADS:-2}" --build-threads "${THREADS:-2}" --seed "${SEED:-1}" --timescale 1ns/1ps)
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi

# Stop a run that hangs, which counts as a failure
mkdir -p "$(dirname "$log")"
echo "four-state $kind run of $top from $files, log in $log"
timeout "${SIM_TIME_LIMIT:-1800}" $simulator sim -f "$files" --top "$top" "${options[@]}" > "$log" 2>&1
status=$?
cat "$log"
if [ $status -eq 124 ]; then
  echo "four-state run timed out after ${SIM_TIME_LIMIT:-1800} s"
fi
exit $status
