#!/bin/bash
# Runs one target script with its log, prints its PASS and FAIL lines and adds them to a tally.
# usage: check.sh [--expect-fail] TALLY LOG COMMAND...
# With --expect-fail the run counts as passed only if the script exits non-zero and
# prints a FAIL line, which is what the self-test asks of a bad input.

expect_fail=0
if [ "$1" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
tally=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
results=$(grep -E '^(PASS|FAIL) ' "$log")
passed=$(grep -c '^PASS ' <<< "$results")
failed=$(grep -c '^FAIL ' <<< "$results")

if [ $expect_fail = 1 ]; then
  if [ $status -ne 0 ] && [ "$failed" -gt 0 ]; then
    echo "PASS $(basename "$log" .log) fails as it should: $(grep -m1 '^FAIL ' <<< "$results")"
    echo "1 0" >> "$tally"
  else
    echo "FAIL $(basename "$log" .log) should fail, exit status $status, see $log"
    echo "0 1" >> "$tally"
  fi
  exit 0
fi

[ -n "$results" ] && echo "$results"
if [ $status -ne 0 ] && [ "$failed" -eq 0 ]; then
  echo "FAIL $(basename "$log" .log): exit status $status without a result, see $log"
  failed=1
elif [ $status -eq 0 ] && [ "$passed" -eq 0 ]; then
  echo "FAIL $(basename "$log" .log): no result, see $log"
  failed=1
fi
echo "$passed $failed" >> "$tally"
