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

# one copy of the scope
# Registers that the patch does not name are cut into a shared input and a compared next value, and
# macros and clock gates into shared outputs and compared inputs. This keeps the invariant small, and
# is sound because the twins start equal and their next values are compared in every cycle. The miter
# steps one clk_core cycle at a time, so a followed register must take clk_core itself.
load() {
  copy=$1
  root=$2
  files=""
  for file in $RTL_FILES; do files="$files $root/$file"; done
  cat <<SCRIPT
$libs
read_slang --ignore-assertions --top $scope $defines $files
hierarchy -top $scope
proc
memory_map
opt_clean
SCRIPT
  for register in $follow; do
    echo "select -assert-min 1 w:$register %ci1 t:\$*dff* %i"
  done
  cat <<SCRIPT
select -set follow $followed %ci1 t:\$*dff* %i
select -assert-none @follow %x:+[CLK] @follow %d w:clk_core %d
setattr -set proof_follow 1 @follow
async2sync
autoname
expose -evert t:sg13g2_* t:RM_*
select -set cut t:\$dff a:proof_follow %d
expose -evert-dff @cut @cut %co1 @cut %d %u
opt_clean
select -assert-none t:\$dlatch t:\$ff t:\$*dff* a:proof_follow %d %u %u
rename $scope $copy
design -stash $copy
SCRIPT
}

{
  load golden "$(pwd)"
  load mutant "$work/mutant"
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

status=2
yosys-abc -c "read_aiger $work/miter.aig; print_stats; pdr -T ${MUTANT_WALL:-300}" > "$work/pdr.log" 2>&1 || true
grep -q "Property proved" "$work/pdr.log" && status=0
grep -q "was asserted in frame" "$work/pdr.log" && status=1
case $status in
  0) verdict="proved equal" ;;
  1) verdict="differs" ;;
  *) verdict="no answer" ;;
esac
echo "mutant_equiv: $name, $verdict ($(grep -m1 "i/o =" "$work/pdr.log" | sed 's/.*i\/o/i\/o/'))"
exit $status
