#!/usr/bin/env bash
# ==============================================================================
# verdict.sh  Judge the log of one check run
# ==============================================================================
# Usage: verdict.sh pass NAME LOG STATUS
#        verdict.sh fail TEXT LOG STATUS
# pass: the run exited 0, printed "CHECK PASS NAME" and no failure or error.
# fail: the run on a bad input exited non-zero and printed a CHECK FAIL line
#       holding TEXT, so the check was seen to catch it.

set -euo pipefail

mode=${1:?usage: verdict.sh pass|fail NAME_OR_TEXT LOG STATUS}
expected=${2:?missing name or text}
log=${3:?missing log}
status=${4:?missing exit status}

if [ ! -s "$log" ]; then
  echo "verdict: $log is missing or empty" >&2
  exit 1
fi

case $mode in
  pass)
    if [ "$status" -eq 0 ] && grep -q "^CHECK PASS $expected\b" "$log" \
       && ! grep -qE 'CHECK FAIL|^ERROR|^%Error|[Ff]atal' "$log"; then
      grep "^CHECK PASS $expected" "$log"
      exit 0
    fi
    grep -E 'CHECK FAIL|^ERROR|^%Error|[Ff]atal|error:' "$log" | head -20 >&2 || tail -20 "$log" >&2
    echo "verdict: $expected FAILED (exit $status), log $log" >&2
    exit 1
    ;;
  fail)
    if [ "$status" -ne 0 ] && grep -q "CHECK FAIL.*$expected" "$log"; then
      echo "verdict: failure seen on the bad input, as intended:"
      grep -m 3 "CHECK FAIL" "$log"
      exit 0
    fi
    tail -20 "$log" >&2
    echo "verdict: the check did not fail on the bad input as intended (exit $status), log $log" >&2
    exit 1
    ;;
  *)
    echo "verdict: unknown mode $mode" >&2
    exit 1
    ;;
esac
