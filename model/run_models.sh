#!/usr/bin/env bash
# Murphi model runs

set -u
cd "$(dirname "$0")/.."

threads=4
limit=300
build=${MODEL_BUILD:-build/model}
mkdir -p "$build"

# install the checker if missing
if ! command -v rumur > /dev/null; then
  echo "model: installing rumur"
  apt-get update -qq && apt-get install -y -qq rumur > /dev/null || { echo "model: FAIL rumur could not be installed"; exit 1; }
fi
echo "model: $(rumur --version)"

# name, model, constants changed, expected result
runs="
messages|acton_messages|-|pass
messages-n2h|acton_messages|H2N_TRAFFIC=false H2N_SLOTS=1 N2H_SLOTS=2 RESETS=0|pass
messages-case2-plan|acton_messages|RECORD_NEED=false RESETS=0|liveness property \"every H2N message is delivered\" violated
messages-case3-plan|acton_messages|H2N_TRAFFIC=false H2N_SLOTS=1 N2H_SLOTS=2 RESETS=0 FREE_AFTER_READ=false|consumer reads another message
messages-case5-plan|acton_messages|HOST_DROPS_ON_RESET=false|GO for a free tracker entry
messages-credit-plan|acton_messages|H2N_TRAFFIC=false H2N_SLOTS=1 N2H_SLOTS=2 RESETS=0 HOLD_FORWARD_CREDIT=false|read-out queue overflows
pipeline|acton_pipeline|NIC_STALLS=false CREDIT_STALLS=false CHECK_PROGRESS=false|pass
pipeline-retry|acton_pipeline|OVERRUNS=0 CHECK_PROGRESS=false|pass
pipeline-progress|acton_pipeline|OVERRUNS=0 RETRIES=0 NIC_STALLS=false CREDIT_STALLS=false|pass
pipeline-h2n|acton_pipeline|N2H_TRAFFIC=false|pass
pipeline-n2h|acton_pipeline|H2N_SLOTS=1 N2H_SLOTS=2 OVERRUNS=0 RETRIES=0 CHECK_PROGRESS=false|pass
pipeline-n2h-progress|acton_pipeline|H2N_TRAFFIC=false H2N_SLOTS=1 N2H_SLOTS=2 OVERRUNS=0 RETRIES=0|pass
pipeline-burst|acton_pipeline|H2N_SLOTS=3 ENTRIES=3 QUEUE_DEPTH=1 N2H_TRAFFIC=false OVERRUNS=0 RETRIES=0|pass
pipeline-beats|acton_pipeline|N2H_TRAFFIC=false RETRIES=0 NIC_STALLS=false OTHER_BEATS=6|pass
pipeline-readout|acton_pipeline|H2N_TRAFFIC=false H2N_SLOTS=1 N2H_SLOTS=4 QUEUE_DEPTH=1 TRANSMIT_DEPTH=2 OVERRUNS=0 RETRIES=0 CREDIT_STALLS=false CHECK_PROGRESS=false|pass
pipeline-case1-plan-entry|acton_pipeline|FORWARD_ENTRY=false NIC_STALLS=false CREDIT_STALLS=false CHECK_PROGRESS=false|invariant \"every snoop in flight is in the pipeline or held\" failed
pipeline-case1-plan-slot|acton_pipeline|FORWARD_SLOT=false NIC_STALLS=false CREDIT_STALLS=false CHECK_PROGRESS=false|invariant \"engine owns every armed or full H2N line\" failed
pipeline-case2-plan|acton_pipeline|RECORD_NEED=false NIC_STALLS=false CREDIT_STALLS=false CHECK_PROGRESS=false|invariant \"every request state has a tracker entry\" failed
pipeline-case3-plan|acton_pipeline|H2N_SLOTS=1 N2H_SLOTS=2 OVERRUNS=0 RETRIES=0 FREE_AFTER_READ=false CHECK_PROGRESS=false|invariant \"no N2H slot is written while its store read is presented\" failed
pipeline-case4-plan|acton_pipeline|H2N_SLOTS=3 ENTRIES=3 QUEUE_DEPTH=1 N2H_TRAFFIC=false OVERRUNS=0 RETRIES=0 STALL_READ_WHEN_FULL=false DELIVERY_WAITS_ON_QUEUE=false CHECK_PROGRESS=false|NIC receives a message out of order
pipeline-held-delivery-plan|acton_pipeline|N2H_TRAFFIC=false QUEUE_DEPTH=1 RETRIES=0 NIC_STALLS=false OTHER_BEATS=10 DELIVERY_WAITS_ON_QUEUE=false CHECK_HELD_READ=false CHECK_PROGRESS=false|NIC receives a message out of order
pipeline-held-read-plan|acton_pipeline|N2H_TRAFFIC=false RETRIES=0 NIC_STALLS=false OTHER_BEATS=6 DELIVERY_WAITS_ON_QUEUE=false|invariant \"H2N delivery read is never held\" failed
pipeline-readout-three-lines|acton_pipeline|H2N_TRAFFIC=false H2N_SLOTS=1 N2H_SLOTS=5 QUEUE_DEPTH=1 TRANSMIT_DEPTH=3 READOUT_DEPTH=3 OVERRUNS=0 RETRIES=0 CREDIT_STALLS=false CHECK_PROGRESS=false|read-out pop meets a held read
"

passed=0
failed=0
summary=""

while IFS='|' read -r name model constants expect; do
  [ -z "$name" ] && continue
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then continue; fi
  echo "model: $name ($model $constants)"

  # write the variant
  cp "model/$model.m" "$build/$name.m"
  status=ok
  if [ "$constants" != "-" ]; then
    for setting in $constants; do
      constant=${setting%%=*}
      value=${setting#*=}
      if ! grep -q "^  $constant : " "$build/$name.m"; then
        echo "model: $name has no constant $constant"
        status=setup
      fi
      sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
    done
  fi

  # generate and compile the verifier
  if [ $status = ok ] && ! rumur --quiet --threads $threads --output "$build/$name.c" "$build/$name.m"; then
    status=setup
  fi
  if [ $status = ok ] && ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
    status=setup
  fi

  # run it against the time limit
  start=$(date +%s.%N)
  if [ $status = ok ]; then
    timeout $limit "$build/$name" > "$build/$name.log" 2>&1
    code=$?
  else
    code=255
  fi
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" 2>/dev/null | tail -1 | tr -dc 0-9)
  fired=$(grep -Eo '[0-9]+ rules fired in' "$build/$name.log" 2>/dev/null | tail -1 | tr -dc 0-9)
  found=$(grep -A2 -E 'error trace for the error|liveness property' "$build/$name.log" 2>/dev/null | grep -v '^--$' | sed 's/^[[:space:]]*//' | grep -v '^$' | grep -v 'error trace for' | head -1)

  # judge the run
  if [ $status != ok ]; then
    result="FAIL (could not build)"
  elif [ $code = 124 ]; then
    result="FAIL (time-out after $limit s)"
  elif [ "$expect" = pass ] && [ $code = 0 ] && grep -q 'No error found' "$build/$name.log"; then
    result="pass"
  elif [ "$expect" != pass ] && [ $code != 0 ] && grep -qF "$expect" "$build/$name.log"; then
    result="pass (counterexample: $expect)"
  elif [ $code = 0 ]; then
    result="FAIL (no counterexample, expected: $expect)"
  else
    result="FAIL (${found:-exit code $code})"
  fi
  case $result in
    pass*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  line=$(printf '%-28s %10s states %11s rules %7.1f s  %s' "$name" "${states:-?}" "${fired:-?}" "$seconds" "$result")
  echo "model: $line"
  summary="$summary$line"$'\n'
done <<< "$runs"

echo
printf '%s' "$summary"
echo "$passed passed, $failed failed"
[ $failed = 0 ] && [ $passed -gt 0 ]
