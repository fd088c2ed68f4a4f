#!/bin/sh
set -e
usage="usage: gate_sim.sh --top TOP --work DIR [--plusargs FILE] [--lib FILE]... FILE..."
top=
work=
plusargs=
libs=
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --plusargs) plusargs=$2; shift 2 ;;
    --lib) libs="$libs $2"; shift 2 ;;
    -*) echo "gate_sim: unknown option $1, $usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ -z "$top" ] || [ -z "$work" ] || [ $# -eq 0 ]; then
  echo "gate_sim: $usage" >&2
  exit 2
fi
command -v poppy > /dev/null || { echo "gate_sim: poppy is not on PATH" >&2; exit 2; }
mkdir -p "$work"

list=$work/files.f
: > "$list"
for lib in $libs; do
  echo "-v $lib" >> "$list"
done
if [ -n "$plusargs" ]; then
  cat "$plusargs" >> "$list"
fi
for file in "$@"; do
  echo "$file" >> "$list"
done

# the SRAM models take their plain behaviour only under FUNCTIONAL
exec poppy sim -nospecify +define+FUNCTIONAL --top "$top" --threads "${SIM_THREADS:-4}" --seed 1 -f "$list"
