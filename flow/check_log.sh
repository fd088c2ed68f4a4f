#!/bin/sh
log=$1

# errors
if grep -E "^\[?ERROR|^Error" "$log" | head -5 | grep .; then
  echo "check_log: $log reports errors"
  exit 1
fi

# constraints that match nothing
if grep -E "STA-0(349|350|363|366|471|473)\]| not found\.$|does nothing: one of its lists is empty" "$log" | head -5 | grep .; then
  echo "check_log: a constraint in $log matches nothing"
  exit 1
fi
