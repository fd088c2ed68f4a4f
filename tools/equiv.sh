#!/bin/sh
# usage: tools/equiv.sh NETLIST   (environment as the Makefile exports it)
set -e
netlist=$1
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, without the scan outputs that layout rewires
defines=""
[ -n "$LANES" ] && defines="-D IFD_LANES=$LANES"
libs=""
for lib in $SLOW_LIB_FILES; do libs="$libs --lib $(realpath "$lib")"; done
gatesyn ref --top "$DESIGN_TOP" $libs $defines --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES

# netlist copy whose scan_out is an inner wire
sed -e 's/^\( *\)output \(\[7:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
    -e 's/\(module [A-Za-z_0-9]* *(.*\)scan_out,/\1/' \
    -e 's/^ *scan_out,$//' "$netlist" > "$work/in/net.v"
grep -q "wire \[7:0\] scan_out;" "$work/in/net.v" || { echo "equiv: scan_out not found in $netlist"; exit 5; }

# an x that the RTL leaves open may take any value in the netlist
golden_x=free
grep -qE "^(x|undriven|full_case|parallel_case)" "$work/in/ref.findings" && golden_x=dont_care

liberty=$(for lib in $SLOW_LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk_core, clk_sample, HCLK]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['$(realpath "$SYNTH_DIR")/stages']
threads: 8
budget_wall_s: ${EQUIV_WALL:-3600}
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv: eqcheck exit $status (0 is equal, 1 differs, 2 no answer)"
exit $status
