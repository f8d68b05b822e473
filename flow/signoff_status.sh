#!/usr/bin/env bash
# Status of the sign-off runs of both IR-drop variants
#
# Usage: flow/signoff_status.sh OUT_DIR VARIANT=EXIT_STATUS...
# For each variant it prints the last verdict line of OUT_DIR/acton_mce-VARIANT.log
# and the peak memory of OUT_DIR/acton_mce-VARIANT.memory.txt. It exits 0 only
# when every variant's run exited 0, its verdict line begins with
# "SIGNOFF PASS" and its memory summary exists; SIGNOFF OPEN, PARTIAL, FAIL or
# ERROR, a missing log or verdict line and a missing memory summary each make
# it exit 1. flow/signoff_runs.sh calls it after the runs, and the target
# check-signoff-status runs it on the logs in tests/cases/signoff_status.
set -u
out=$1
shift
failed=0
statuses=""
for pair in "$@"; do
  variant=${pair%%=*}
  status=${pair#*=}
  log=$out/acton_mce-$variant.log
  if [ -f "$log" ]; then
    verdict=$(grep -E "^SIGNOFF " "$log" | tail -1)
  else
    verdict=""
    echo "ir=$variant: no log $log"
  fi
  echo "ir=$variant: ${verdict:-no verdict line}"
  if [ -f "$out/acton_mce-$variant.memory.txt" ]; then
    sed 's/^/    /' "$out/acton_mce-$variant.memory.txt"
  else
    echo "    no memory summary"
    failed=1
  fi
  # The verdict line goes on after its first two words ("SIGNOFF PASS
  # acton_mce-func: 30 passed; ..."), so only its start is compared.
  if ! [[ "$verdict" =~ ^SIGNOFF\ PASS(\ |$) ]]; then
    echo "    not signed off: the verdict is not SIGNOFF PASS"
    failed=1
  fi
  if [ "$status" != 0 ]; then
    echo "    the run exited $status"
    failed=1
  fi
  statuses="$statuses, ir=$variant $status"
done
echo "exit status:${statuses#,}"
if [ "$failed" = 0 ]; then
  echo "signed off: every variant passed"
else
  echo "not signed off"
fi
exit $failed
