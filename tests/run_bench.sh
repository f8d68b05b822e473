#!/usr/bin/env bash
# Testbench runs in Verilator
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=1.0

# Channel arbitration and link credit tests, which make bench-channels runs alone
channel_tests=(n2h_lone_release n2h_spread_workload forward_credit_stall h2n_round_robin config_during_delivery)
tests=(workload latency races rings overrun held_delivery core_reset fabric_reset ecc regs tracker shift
  "${channel_tests[@]}")
if [ "${1:-}" = "channels" ]; then
  tests=("${channel_tests[@]}")
elif [ $# -gt 0 ]; then
  tests=("$@")
fi
mkdir -p "$build"

# Tests whose watch windows must be judged
watched=(held_delivery)

# Figures that must reach a floor, as test:figure:floor
floors=(n2h_spread_workload:n2h_bytes_per_ns:16)

# Build the bench with the design and the macro models
echo "building the bench in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module acton_mce_tb -Mdir "$build/obj" -o acton_mce_tb \
    rtl/*.sv rtl/sim/*.sv tb/*.sv tests/watch/*.sv > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each test from the project root
failed=0
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/acton_mce_tb" "+test=$test" "+period_ns=$period_ns" > "$build/$test.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$build/$test.log" | tail -1)
  verdict=${verdict:-BENCH FAIL (no verdict)}

  # Judge the watch bound into the design, which the sign-off bench leaves out
  if grep -q "^WATCH FAIL" "$build/$test.log"; then
    verdict="BENCH FAIL (watch)"
    grep -m 5 "^WATCH FAIL" "$build/$test.log" | sed 's/^/               /'
  elif [[ " ${watched[*]} " == *" $test "* ]] && ! grep -q "^WATCH PASS" "$build/$test.log"; then
    verdict="BENCH FAIL (watch gave no verdict)"
  fi

  # Hold a figure to its floor, because the bench only reports it
  for floor in "${floors[@]}"; do
    IFS=: read -r floor_test figure minimum <<< "$floor"
    if [ "$floor_test" != "$test" ] || [ "$verdict" != "BENCH PASS" ]; then
      continue
    fi
    value=$(grep -E "^FIGURE $figure " "$build/$test.log" | tail -1 | cut -d' ' -f3)
    if [ -z "$value" ]; then
      verdict="BENCH FAIL (no $figure)"
    elif ! awk -v value="$value" -v minimum="$minimum" 'BEGIN { exit !(value >= minimum) }'; then
      verdict="BENCH FAIL ($figure under $minimum)"
    fi
  done
  printf '%-22s %-12s %6.1f s\n' "$test" "$verdict" "$seconds"
  grep -E "^FIGURE" "$build/$test.log" | sed 's/^/               /'
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    grep -m 5 "ERROR" "$build/$test.log" | sed 's/^/               /'
    grep -m 1 "Assertion failed" "$build/$test.log" | sed 's/^/               /'
  fi
done

echo "$(( ${#tests[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
