#!/bin/sh
log=$1

# errors
if grep -E "^\[?ERROR|^Error" "$log" | head -5 | grep .; then
  echo "check_log: $log reports errors"
  exit 1
fi

# constraints that match nothing
# the layout tool's own message for an empty list comes from its make include
pattern="STA-0(349|350|363|366|471|473)\]| not found\.$"
if [ -n "$PNR_EMPTY_LIST_MESSAGE" ]; then
  pattern="$pattern|$PNR_EMPTY_LIST_MESSAGE"
fi
if grep -E "$pattern" "$log" | head -5 | grep .; then
  echo "check_log: a constraint in $log matches nothing"
  exit 1
fi
