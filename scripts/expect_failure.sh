#!/bin/sh
# run a check on a bad input, and pass only when it fails with the expected message
# usage: expect_failure.sh PATTERN COMMAND...
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
  printf '%s\n' "$output" | tail -5
  echo "expect_failure: FAIL, the check passed a bad input: $*"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -E -- "$pattern" | head -3 | grep .; then
  printf '%s\n' "$output" | tail -5
  echo "expect_failure: FAIL, exit $status without the message /$pattern/: $*"
  exit 1
fi
echo "expect_failure: failed as it should, exit $status"
