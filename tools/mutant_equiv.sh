#!/bin/sh
# prove a mutant of the RTL equal to the RTL within the module that its patch names
# usage: tools/mutant_equiv.sh PATCH   (environment as the Makefile exports it)
set -e
patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
work=$(realpath -m "$MUTANT_DIR/$name")
rm -rf "$work"
mkdir -p "$work/mutant"

scope=$(sed -n 's/^scope: *//p' "$patch_file")
follow=$(sed -n 's/^follow: *//p' "$patch_file")
[ -n "$scope" ] || { echo "mutant_equiv: $name names no scope"; exit 4; }

# mutated copy of the RTL
for file in $RTL_FILES; do
  mkdir -p "$work/mutant/$(dirname "$file")"
  cp "$file" "$work/mutant/$file"
done
patch -s -p1 -d "$work/mutant" < "$patch_file" || { echo "mutant_equiv: $name does not apply"; exit 4; }
changed=0
for file in $RTL_FILES; do
  cmp -s "$file" "$work/mutant/$file" || changed=1
done
[ $changed -eq 1 ] || { echo "mutant_equiv: $name changes nothing"; exit 4; }

defines=""
[ -n "$LANES" ] && defines="-D IFD_LANES=$LANES"
libs=""
for lib in $SLOW_LIB_FILES; do libs="$libs read_liberty -lib $(realpath "$lib");"; done
followed="t:\$*dff* %n t:\$*dff* %i"
[ -n "$follow" ] && followed="$(for register in $follow; do printf 'w:%s ' "$register"; done)%%"

# one copy of the scope, elaborated and flattened
elaborate() {
  copy=$1
  root=$2
  files=""
  for file in $RTL_FILES; do files="$files $root/$file"; done
  yosys -q -l "$work/$copy.log" -p "$libs read_slang --ignore-assertions --top $scope $defines $files; hierarchy -top $scope; proc; memory_map; opt_clean; write_rtlil $work/$copy.il" > /dev/null 2>&1 \
    || { tail -5 "$work/$copy.log"; echo "mutant_equiv: $name, no $copy copy"; exit 5; }
  python3 - "$work/$copy.il" "$scope" > "$work/$copy.view" <<'VIEW' || { echo "mutant_equiv: $name, no proof view of the $copy copy"; exit 5; }
import re
import sys

path = sys.argv[1]
text = open(path).read().split("\n")

# the scope's module alone, the libraries' black boxes left as read
first = text.index("module \\" + sys.argv[2])
last = text.index("end", first)
lines = text[first:last + 1]

# one module after flattening
gates = {}
flops = []
macros = []
cell = None
for index, line in enumerate(lines):
    words = line.split()
    if line.startswith("  cell "):
        cell = {"type": words[1], "name": words[2], "start": index, "ports": {}, "params": {}}
    elif cell is not None and line.startswith("    connect "):
        port, signal = line.strip().split(" ", 2)[1:]
        cell["ports"][port] = signal
    elif cell is not None and line.startswith("    parameter "):
        cell["params"][words[1]] = words[2]
    elif cell is not None and line == "  end":
        cell["end"] = index
        if cell["type"] == "\\sg13g2_slgcp_1":
            gates[cell["ports"]["\\GCLK"]] = cell
        elif re.match(r"\$(a|al|s|)dff", cell["type"]) or cell["type"] == "$dffsr":
            flops.append(cell)
        elif cell["type"].startswith("\\RM_IHPSG13_1P_"):
            macros.append(cell)
        cell = None

aliases = {}
for line in lines:
    match = re.match(r"  connect (\S+) (\S+)$", line)
    if match:
        aliases[match.group(1)] = match.group(2)

def gate_of(clock):
    seen = set()
    while clock not in gates and clock in aliases and clock not in seen:
        seen.add(clock)
        clock = aliases[clock]
    return gates.get(clock)

added = []
edits = {}
enables = {}
used = set()

# a flop behind a clock gate takes the gate's clock and holds through a multiplexer
for number, flop in enumerate(flops):
    gate = gate_of(flop["ports"].get("\\CLK", ""))
    if gate is None:
        continue
    if flop["type"] not in ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe"):
        sys.exit("proof view: %s %s behind a clock gate has a synchronous control" % (flop["type"], flop["name"]))
    used.add(gate["name"])
    if gate["name"] not in enables:
        enable = "$proof$enable$%d" % len(enables)
        enables[gate["name"]] = enable
        added += ["  wire %s" % enable,
                  "  cell $or %s$or" % enable,
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  "    connect \\A %s" % gate["ports"]["\\GATE"],
                  "    connect \\B %s" % gate["ports"]["\\SCE"],
                  "    connect \\Y %s" % enable,
                  "  end"]
    width = flop["params"]["\\WIDTH"]
    data = "$proof$data$%d" % number
    added += ["  wire width %s %s" % (width, data),
              "  cell $mux %s$mux" % data,
              "    parameter \\WIDTH %s" % width,
              "    connect \\A %s" % flop["ports"]["\\Q"],
              "    connect \\B %s" % flop["ports"]["\\D"],
              "    connect \\S %s" % enables[gate["name"]],
              "    connect \\Y %s" % data,
              "  end"]
    for index in range(flop["start"], flop["end"]):
        if lines[index].startswith("    connect \\CLK "):
            edits[index] = "    connect \\CLK %s" % gate["ports"]["\\CLK"]
        elif lines[index].startswith("    connect \\D "):
            edits[index] = "    connect \\D %s" % data

# a gate whose clock drives anything but these flops stays a black box
for gclk, gate in gates.items():
    if gate["name"] in used and not any(re.search(re.escape(gclk) + r"(\s|$)", line)
                                        for index, line in enumerate(lines)
                                        if index not in edits and not line.startswith("  wire")
                                        and not (gate["start"] <= index <= gate["end"])
                                        and not line.startswith("  connect")):
        for index in range(gate["start"], gate["end"] + 1):
            edits[index] = ""

# a single-port macro's data-out changes only on a read, to a value shared by both copies
for number, macro in enumerate(macros):
    ports = macro["ports"]
    if ports.get("\\A_BIST_EN") != "1'0":
        sys.exit("proof view: %s has its test port in use" % macro["name"])
    width = re.search(r"wire width (\d+) %s$" % re.escape(ports["\\A_DOUT"]), "\n".join(lines), re.M)
    width = width.group(1) if width else "1"
    base = "$proof$macro$%d" % number
    read = "\\proof_read.%s" % macro["name"].lstrip("\\")
    added += ["  wire width %s %s" % (width, read),
              "  wire width %s %s$open" % (width, base),
              "  wire %s$load" % base,
              "  wire width %s %s$next" % (width, base),
              "  cell $and %s$and" % base,
              "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
              "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
              "    connect \\A %s" % ports["\\A_MEN"],
              "    connect \\B %s" % ports["\\A_REN"],
              "    connect \\Y %s$load" % base,
              "  end",
              "  cell $mux %s$mux" % base,
              "    parameter \\WIDTH %s" % width,
              "    connect \\A %s" % ports["\\A_DOUT"],
              "    connect \\B %s" % read,
              "    connect \\S %s$load" % base,
              "    connect \\Y %s$next" % base,
              "  end",
              "  cell $dff %s$dff" % base,
              "    parameter \\CLK_POLARITY 1",
              "    parameter \\WIDTH %s" % width,
              "    connect \\CLK %s" % ports["\\A_CLK"],
              "    connect \\D %s$next" % base,
              "    connect \\Q %s" % ports["\\A_DOUT"],
              "  end"]
    for index in range(macro["start"], macro["end"]):
        if lines[index].startswith("    connect \\A_DOUT "):
            edits[index] = "    connect \\A_DOUT %s$open" % base

# functional mode, every scan input at 0
for index, line in enumerate(lines):
    match = re.match(r"  wire input \d+ (\\scan_en|\\scan_mode)$", line)
    if match:
        edits[index] = "  wire %s" % match.group(1)
        added.append("  connect %s 1'0" % match.group(1))

# wires ahead of every use
wires = [line for line in added if line.startswith("  wire")]
added = [line for line in added if not line.startswith("  wire")]
added = [line for line in added if not line.startswith("  connect")] + [line for line in added if line.startswith("  connect")]
out = [lines[0]] + wires
for index, line in enumerate(lines[1:], 1):
    if index in edits:
        if edits[index]:
            out.append(edits[index])
        continue
    if line == "end" and added is not None:
        out += added
        added = None
    out.append(line)
open(path, "w").write("\n".join(text[:first] + out + text[last + 1:]))
print("proof view: %d gated flops, %d gates removed, %d macros modelled"
      % (sum(1 for f in flops if gate_of(f["ports"].get("\\CLK", ""))), sum(1 for i in gates.values() if edits.get(i["start"]) == ""), len(macros)))
VIEW
}

# Every flop behind a clock gate is moved onto the gate's clock with the gate's enable in front of
# its data, and the gate goes, so that a register behind a gate can be followed and an enable is
# compared only through the registers it loads. The data-out of a single-port macro is modelled as
# a register that loads a free value, shared by both twins, on every read and holds otherwise, as
# the kit's model does. Scan inputs are tied to 0, since the claim is equality in the functional
# mode. Registers that the patch does not name are cut into a shared input and a
# compared next value, and the remaining macros into shared outputs and compared inputs. This keeps
# the invariant small, and is sound because the twins start equal and their next values are
# compared in every cycle. The miter steps one clk_core cycle at a time, so a followed register
# must take clk_core, directly or through a gate.
load() {
  copy=$1
  echo "read_rtlil $work/$copy.il"
  echo "hierarchy -top $scope"
  for register in $follow; do
    echo "select -assert-min 1 w:$register %ci1 t:\$*dff* %i"
  done
  cat <<SCRIPT
select -set follow $followed %ci1 t:\$*dff* %i
select -assert-none @follow %x:+[CLK] @follow %d w:clk_core %d
setattr -set proof_follow 1 @follow
async2sync
autoname
expose -input w:proof_read.*
expose -evert t:sg13g2_* t:RM_*
select -set cut t:\$dff a:proof_follow %d
expose -evert-dff @cut @cut %co1 @cut %d %u
opt_clean
select -assert-none t:\$dlatch t:\$ff t:\$*dff* a:proof_follow %d %u %u
rename $scope $copy
design -stash $copy
SCRIPT
}

elaborate golden "$(pwd)"
elaborate mutant "$work/mutant"

{
  load golden
  load mutant
  cat <<SCRIPT
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -make_assert golden mutant miter
hierarchy -top miter
formalff -clk2ff
setundef -zero
setundef -init -zero
dffunmap
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit $work/miter.aig
SCRIPT
} > "$work/miter.ys"

yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || { tail -5 "$work/miter.log"; echo "mutant_equiv: $name, no miter"; exit 5; }

# Two engines run side by side on the same miter, each within the wall: PDR on the miter as built, and PDR after
# signal correspondence (scorr), which merges the signals that induction proves equal and keeps the outputs' behaviour
# from the initial state. Neither is fastest on every miter: the chip-length miter took 1,003 s in PDR alone and 5 s
# after scorr (44 registers left 24), the accumulator's 172 s alone and 471 s after it. Both are sound, so the first
# verdict stands and the other engine is stopped; a proof in one and a counterexample in the other is an error.
wall=${MUTANT_WALL:-300}
yosys-abc -c "read_aiger $work/miter.aig; print_stats; pdr -T $wall" > "$work/pdr.log" 2>&1 &
plain=$!
yosys-abc -c "read_aiger $work/miter.aig; print_stats; scorr; print_stats; pdr -T $wall" > "$work/scorr_pdr.log" 2>&1 &
reduced=$!
verdict_of() {
  if grep -q "Property proved" "$1"; then echo proved
  elif grep -q "was asserted in frame" "$1"; then echo differs
  fi
}
status=2
engine=""
while :; do
  for log in pdr scorr_pdr; do
    case $(verdict_of "$work/$log.log") in
      proved) status=0; engine=$log ;;
      differs) status=1; engine=$log ;;
    esac
    [ $status -ne 2 ] && break
  done
  [ $status -ne 2 ] && break
  kill -0 $plain 2>/dev/null || kill -0 $reduced 2>/dev/null || break
  sleep 1
done
kill $plain $reduced 2>/dev/null || true
wait $plain $reduced 2>/dev/null || true
first=$(verdict_of "$work/pdr.log")
second=$(verdict_of "$work/scorr_pdr.log")
if [ -n "$first" ] && [ -n "$second" ] && [ "$first" != "$second" ]; then
  echo "mutant_equiv: $name, the engines disagree (pdr: $first, scorr and pdr: $second)"
  exit 3
fi
# an engine that ended between two looks at the logs
if [ $status -eq 2 ]; then
  for log in pdr scorr_pdr; do
    case $(verdict_of "$work/$log.log") in
      proved) status=0; engine=$log ;;
      differs) status=1; engine=$log ;;
    esac
  done
fi
case $status in
  0) verdict="proved equal by $engine" ;;
  1) verdict="differs, found by $engine" ;;
  *) verdict="no answer within ${wall} s" ;;
esac
echo "mutant_equiv: $name, $verdict ($(grep -m1 "i/o =" "$work/pdr.log" | sed 's/.*i\/o/i\/o/'))"
exit $status
