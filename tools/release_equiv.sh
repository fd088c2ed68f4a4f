#!/bin/sh
# usage: tools/release_equiv.sh [RTL_DIR]   (environment as the Makefile exports it)
set -e
rtl=$(realpath "${1:-rtl}")
work=$(realpath -m "${RELEASE_EQUIV_DIR:?}")
commit=${RELEASE_COMMIT:?}
rm -rf "$work"
mkdir -p "$work/sources"

# release sources from git
git archive --format=tar "$commit" rtl > "$work/release.tar" 2> "$work/git.log" \
  || { cat "$work/git.log"; echo "release_equiv: git cannot give rtl/ of release commit $commit"; exit 5; }
tar -x -f "$work/release.tar" -C "$work/sources"
[ -f "$work/sources/rtl/ifd_pkg.sv" ] || { echo "release_equiv: commit $commit holds no rtl/ifd_pkg.sv"; exit 5; }

# patches on the release sources: a path in the release commit (commit:path) or a file of the project
for entry in ${RELEASE_PATCHES:-}; do
  case $entry in
    *:*) git show "$entry" > "$work/patch.diff" 2> "$work/git.log" \
           || { cat "$work/git.log"; echo "release_equiv: git cannot give $entry"; exit 5; } ;;
    *) cp "$entry" "$work/patch.diff" || { echo "release_equiv: no patch $entry"; exit 5; } ;;
  esac
  patch -s -d "$work/sources" -p1 < "$work/patch.diff" || { echo "release_equiv: $entry does not apply"; exit 5; }
  echo "release_equiv: release sources patched with $entry"
done
[ -f "$rtl/ifd_pkg.sv" ] || { echo "release_equiv: $rtl holds no ifd_pkg.sv"; exit 5; }

sources() {
  echo "$1/ifd_pkg.sv"
  ls "$1"/*.sv | grep -v '/ifd_pkg\.sv$' | sort
}

# both releases synthesized alike, clock gates kept as cells
synthesize() {
  mkdir -p "$work/$1"
  SYNTH_DIR="$work/$1" RTL_FILES=$(echo $(sources "$2")) gatesyn tools/synth.tcl > "$work/$1/synth.log" 2>&1 \
    || { tail -20 "$work/$1/synth.log"; echo "release_equiv: synthesis of $2 failed"; exit 5; }
}
synthesize golden "$work/sources/rtl"
synthesize candidate "$rtl"

# netlist copy whose scan_out is an inner wire
inner_scan_out() {
  sed -e 's/^\( *\)output \(\[7:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' -e 's/, scan_out);$/);/' "$1" > "$2"
  grep -q "wire \[7:0\] scan_out;" "$2" || { echo "release_equiv: scan_out not found in $1"; exit 5; }
  ! grep -q "scan_out);$" "$2" || { echo "release_equiv: scan_out left in the header of $1"; exit 5; }
}

# each RTL as a reference, without the scan outputs
libs=""
for lib in $SLOW_LIB_FILES; do libs="$libs --lib $(realpath "$lib")"; done
defines=""
[ -n "$LANES" ] && defines="-D IFD_LANES=$LANES"
reference() {
  mkdir -p "$work/$1/in"
  gatesyn ref --top "$DESIGN_TOP" $libs $defines --remove-port scan_out \
    --findings "$work/$1/in/ref.findings" -o "$work/$1/in/ref.v" $(sources "$2") > "$work/$1/ref.log" 2>&1 \
    || { tail -20 "$work/$1/ref.log"; echo "release_equiv: no reference of $2"; exit 5; }
  inner_scan_out "$work/candidate/$DESIGN_TOP.v" "$work/$1/in/candidate.v"
}
reference release "$work/sources/rtl"
reference source "$rtl"
mkdir -p "$work/pairs/in"
cp "$work/release/in/ref.v.boxes" "$work/pairs/in/"
inner_scan_out "$work/golden/$DESIGN_TOP.v" "$work/pairs/in/golden.v"
inner_scan_out "$work/candidate/$DESIGN_TOP.v" "$work/pairs/in/candidate.v"

liberty=$(for lib in $SLOW_LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done)
common() {
  cat <<JOB
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
clock_gates: as_enables
clock: [clk_core, clk_sample, HCLK]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: ${RELEASE_EQUIV_THREADS:-4}
budget_wall_s: ${RELEASE_EQUIV_WALL:-900}
report_json: report.json
log_file: eqcheck.log
JOB
}

# register by register: each flop of the candidate against its namesake of the release, both synthesized
{
  cat <<JOB
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/candidate.v', 'in/ref.v.boxes']
registers: paired
golden_x: free
JOB
  common
} > "$work/pairs/job.yaml"

# the candidate netlist against the release RTL and against its own RTL, which tie the pairs to the sources
# an x that an RTL leaves open may take any value in the netlist
for job in release source; do
  golden_x=free
  grep -qE "^(x|undriven|full_case|parallel_case)" "$work/$job/in/ref.findings" && golden_x=dont_care
  {
    cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/candidate.v', 'in/ref.v.boxes']
mode: replace
golden_x: $golden_x
coarse_cells: true
hints: ['$work/candidate/stages']
JOB
    common
  } > "$work/$job/job.yaml"
done

# 1 differs wins over 2 no answer and the rest
worst=0
for job in pairs release source; do
  status=0
  (cd "$work/$job" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
  grep -E "diagnosis|Verdict" "$work/$job/eqcheck.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-600
  python3 - "$work/$job/report.json" <<'SUMMARY' || echo "release_equiv: no summary of the $job job"
import json
import sys

report = json.load(open(sys.argv[1]))
golden, candidate = (design["compare_points"] for design in report["designs"])
stores = report["counted"]["stores"]
print(f"compared {report['comparison']['compare_points_compared']} of {golden['collected']} points ({golden['top_outputs']} outputs, "
      f"{golden['sequential_inputs']} register pins, {golden['other']} macro pins); "
      f"one-sided {golden['one_sided']} and {candidate['one_sided']}, open {golden['open'] + candidate['open']}, "
      f"agreed open {golden['agreed_open']}; registers {stores[0]} and {stores[1]}; {report['resources']['wall_s']:.0f} s")
SUMMARY
  echo "release_equiv: $job, eqcheck exit $status (0 is equal, 1 differs, 2 no answer)"
  if [ $status -eq 1 ] || { [ $status -ne 0 ] && [ $worst -eq 0 ]; }; then worst=$status; fi
done
echo "release_equiv: $rtl against $commit, exit $worst"
exit $worst
