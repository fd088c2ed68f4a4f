#!/bin/sh
# fail a stage whose log shows an error, or a constraint that matched nothing
log=$1
if grep -E "^\[?ERROR|^Error" "$log" | head -5 | grep .; then
  echo "check_log: $log reports errors"
  exit 1
fi
if grep -E "STA-0(349|350|363|366|471|473)\]| not found\.$|does nothing: one of its lists is empty" "$log" | head -5 | grep .; then
  echo "check_log: a constraint in $log matches nothing"
  exit 1
fi
