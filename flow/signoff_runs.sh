#!/usr/bin/env bash
# Sign-off runs of both IR-drop variants
#
# Usage: flow/signoff_runs.sh CONFIG OUT_DIR
# Settings from the environment (the Makefile's signoff target sets them):
#   SIGNOFF_FIRST, SIGNOFF_SECOND   variants, in order (func, shift)
#   SIGNOFF_FIRST_JOBS, SIGNOFF_SECOND_JOBS   cores of each run
#   SIGNOFF_SECOND_AFTER   a group of the first run; the second run starts once
#                          the first has printed that group's verdict, or at
#                          once when empty, or after the first run when "end"
#   SIGNOFF_RECORD         1 to write each run's figures with --record
#   SIGNOFF_RELEASE        1 to apply the release bars with --release
#   SIGNOFF_MEMORY_GB      memory and swap that the two runs need together;
#                          when the machine has less, a swap file of the
#                          difference is added under OUT_DIR for the runs, or,
#                          where that is not possible, the second run waits
#                          for the first to end
# Each run's log is OUT_DIR/acton_mce-VARIANT.log, and its memory samples and
# peaks are OUT_DIR/acton_mce-VARIANT.memory.csv and .memory.txt.
set -u
config=$1
out=$2
first=${SIGNOFF_FIRST:-func}
second=${SIGNOFF_SECOND:-shift}
first_jobs=${SIGNOFF_FIRST_JOBS:-8}
second_jobs=${SIGNOFF_SECOND_JOBS:-8}
second_after=${SIGNOFF_SECOND_AFTER:-end}
options=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  options=(--record)
fi
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
  options+=(--release)
fi
mkdir -p "$out"

# Add swap for the overlap when memory and swap fall short
# Each run's own process holds about 18 GB from its first minutes to its end,
# and lies idle through the long timing audits, so swap takes it cheaply.
need_gb=${SIGNOFF_MEMORY_GB:-0}
have_kb=$(awk '/^(MemTotal|SwapTotal):/ {sum += $2} END {print sum}' /proc/meminfo)
swap_file=""
if [ "$second_after" != end ] && [ "$need_gb" -gt 0 ] && [ "$have_kb" -lt $((need_gb * 1024 * 1024)) ]; then
  add_gb=$(( need_gb - have_kb / 1024 / 1024 ))
  swap_file=$(realpath "$out")/signoff.swap
  if [ "$(id -u)" = 0 ] && fallocate -l "${add_gb}G" "$swap_file" && chmod 600 "$swap_file" \
      && mkswap "$swap_file" > /dev/null && swapon "$swap_file"; then
    echo "added ${add_gb} GB of swap in $swap_file: $((have_kb / 1024 / 1024)) GB of memory and swap, ${need_gb} GB needed"
    trap 'swapoff "$swap_file" && rm -f "$swap_file"' EXIT
  else
    rm -f "$swap_file"
    swap_file=""
    echo "cannot add swap: the second run waits for the first to end"
    second_after=end
  fi
fi

# Start one variant with its memory watch
start_run() {
  local variant=$1 jobs=$2
  local run_out=$out/acton_mce-$variant
  echo "$(date -u +%H:%M:%S) starting ir=$variant on $jobs cores, logs in $run_out"
  signoff run "$config" -D ir="$variant" "${options[@]}" -j "$jobs" --out "$run_out" > "$run_out.log" 2>&1 &
  run_pid=$!
  python3 checks/run_memory.py "$run_out" "$run_pid" 10 > "$run_out.watch.log" 2>&1 &
  watch_pid=$!
}

# Start the first variant
start_run "$first" "$first_jobs"
first_pid=$run_pid
first_watch=$watch_pid

# Wait for the first run's group, or for the first run to end
if [ "$second_after" = end ]; then
  wait "$first_pid"
  first_status=$?
  wait "$first_watch"
elif [ -n "$second_after" ]; then
  while kill -0 "$first_pid" 2>/dev/null \
      && ! grep -qE "^[A-Z/]+ +$second_after " "$out/acton_mce-$first.log"; do
    sleep 30
  done
  echo "$(date -u +%H:%M:%S) ir=$first has passed group $second_after"
fi

# Start the second variant and wait for both
start_run "$second" "$second_jobs"
second_pid=$run_pid
second_watch=$watch_pid
if [ "$second_after" != end ]; then
  wait "$first_pid"
  first_status=$?
  wait "$first_watch"
fi
wait "$second_pid"
second_status=$?
wait "$second_watch"

# Report each run's verdict, time and peak memory, and pass only when both
# runs exited 0 with a verdict line that begins with SIGNOFF PASS
flow/signoff_status.sh "$out" "$first=$first_status" "$second=$second_status"
