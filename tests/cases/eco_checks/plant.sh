#!/bin/bash
# Planted faults of an ECO level's release ties and used spares. Each case patches a copy of the
# frozen level's final database by hand (patch.tcl: the release bit that release 2.2 moves, bit 1, onto a spare tie-high,
# cand_data[26] onto a spare gate), writes its own list of used spares and runs our layout checks
# on it through make. The clean patch must pass, and each fault must fail on its item. The frozen
# final layout is the build folder's unless START_DIR names another folder with its database and
# netlist.
# Usage: plant.sh [-l ECO_LEVEL] [WORK_FOLDER]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
level=gadwall_asap7_eco
while getopts "l:" option; do
  case $option in
    l) level=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
work=$(mkdir -p "${1:-/tmp/eco_checks}" && cd "${1:-/tmp/eco_checks}" && pwd)
frozen=${level%_eco}
start=$(cd "${START_DIR:-$root/build/$frozen/final}" 2>/dev/null && pwd)
passed=0
failed=0

verdict() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2"
}

# Spares of the patch plan's groups. Our layout check's grid currents need a sign-off run on the
# very layout, which a hand patch has not had, so the IHP level is left out.
case $level in
  gadwall_asap7_eco | gadwall_asap7_fast_eco)
    release_group=x0y0
    gate_group=x2y0
    gate=spare_x2y0_nor20
    ;;
  *)
    echo "eco checks: no plan of spares for $level"
    exit 1
    ;;
esac
if [ -z "$start" ] || [ ! -s "$start/gadwall_htf.odb" ] || [ ! -s "$start/gadwall_htf.v" ]; then
  echo "eco checks: no final database and netlist of $frozen in ${START_DIR:-$root/build/$frozen/final}"
  exit 1
fi

tie=spare_${release_group}_tiehi0
# The checks read the ECO level's patched copy of the constraints from this checkout's build folder.
if [ ! -s "$root/build/eco/source/constraints/func.sdc" ]; then
  echo "eco checks: no patched constraints in $root/build/eco/source, run make eco-sources"
  exit 1
fi
# Release 2.2 moves bit 1 of the release field from its tie-low to a spare tie-high, and keeps bit 0.
moved_bit=1
other_bit=0

# The layout tool's command line comes from the make include that names it.
layout_tool=$(make -s -C "$root" --no-print-directory --eval 'layout-tool: ; @echo $(PNR) $(PNR_FLAGS)' layout-tool THREADS=4)

# prepare CASE FAULT SPARE...: the case's build folder with the frozen layout, the patched one
# and the list of the spares given
prepare() {
  local name=$1 fault=$2 build=$work/$1
  shift 2
  rm -rf "$build"
  mkdir -p "$build/$frozen" "$build/$level/final"
  ln -s "$start" "$build/$frozen/final"
  mkdir -p "$build/eco/source"
  ln -s "$root/build/eco/source/constraints" "$build/eco/source/constraints"
  printf '%s\n' "$@" > "$build/used_spares.txt"
  (cd "$root" && LEVEL=$frozen START_DB="$start/gadwall_htf.odb" OUT_DIR="$build/$level/final" FAULT=$fault MOVED_BIT=$moved_bit OTHER_BIT=$other_bit \
    RELEASE_SPARE=$tie SAME_VALUE_SPARE=spare_${release_group}_tielo0 BUFFER_SPARE=spare_${release_group}_buf0 \
    LOADING_SPARE=spare_${release_group}_nand20 GATE_SPARE=$gate $layout_tool tests/cases/eco_checks/patch.tcl) \
    > "$build/patch.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^patch: $fault," "$build/patch.log"; then
    verdict FAIL "$name: the hand patch did not apply, see $build/patch.log"
    return 1
  fi
}

# expect CASE TARGET OUTCOME PATTERN [LIST]: the target passes, or fails with a line that matches
# the pattern; LIST puts another list of used spares in place of the case's
expect() {
  local name=$1 target=$2 outcome=$3 pattern=$4 build=$work/$1
  local list=${5:-$build/used_spares.txt} log=$build/$2.log
  make -C "$root" --no-print-directory -o "$build/$level/final/gadwall_htf.def" "$target" LEVEL=$level \
    BUILD="$build" USED_SPARES="$list" THREADS=4 > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ]; then
    verdict PASS "$name $target: passes, $(grep -h -e "^PASS spares:" -e "^layout targets of" "$log" | head -n 1)"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
    verdict PASS "$name $target: fails, $(grep -hE "$pattern" "$log" | head -n 1)"
  else
    verdict FAIL "$name $target: expected to $outcome, exit $status, see $log"
  fi
}

# clean patch
if prepare clean none $tie $gate; then
  expect clean check-targets pass ""
  expect clean check-spares pass ""
fi

# a used spare missing from the list: the gate, then the release bit's tie
if prepare list_without_gate none $tie; then
  expect list_without_gate check-spares fail "^FAIL spares: $gate is used but not in the patch's list"
fi
if prepare list_without_tie none $gate; then
  expect list_without_tie check-targets fail "^FAIL release-ties: .*spare tie $tie of bit $moved_bit is not in the patch's list"
  expect list_without_tie check-spares fail "^FAIL spares: $tie is used but not in the patch's list"
fi

# a listed spare left unused
if prepare list_with_unused none $tie $gate spare_${gate_group}_nor21; then
  expect list_with_unused check-spares fail "^FAIL spares: spare_${gate_group}_nor21 is in the patch's list of used spares but unused"
fi

# the moved release bit on a spare buffer's output, on the spare tie-low and left on its own tie
if prepare bit_on_buffer buffer spare_${release_group}_buf0 $gate; then
  expect bit_on_buffer check-targets fail "^FAIL release-ties: .*bit $moved_bit's gate input .* is driven by spare_${release_group}_buf0"
fi
if prepare bit_on_same_value same_value spare_${release_group}_tielo0 $gate; then
  expect bit_on_same_value check-targets fail "^FAIL release-ties: .*bit $moved_bit is on spare tie spare_${release_group}_tielo0, of the same value as its own tie"
fi
if prepare bit_unmoved unmoved $gate; then
  expect bit_unmoved check-targets fail "^FAIL release-ties: .*bit $moved_bit reads 0 where the design file's release wants 1"
fi

# a release tie with a load too many: the moved bit's own after its move, the other bit's beside its
# gate, or the moved bit's joined to the spare tie on the gate's net
if prepare tie_loaded tie_loaded $tie spare_${release_group}_nand20 $gate; then
  expect tie_loaded check-targets fail "^FAIL release-ties: .*release_tie\\[$moved_bit\\][^ ]* is not open after bit $moved_bit moved"
fi
if prepare second_load second_load $tie spare_${release_group}_nand20 $gate; then
  expect second_load check-targets fail "^FAIL release-ties: .*release_tie\\[$other_bit\\][^ ]* drives 2 pins"
fi
if prepare tie_shorted shorted $tie $gate; then
  expect tie_shorted check-targets fail "^FAIL release-ties: .*bit $moved_bit's gate input .* has 2 drivers"
fi

# a list that is missing, or that holds a line of anything else
if prepare no_list none $tie $gate; then
  expect no_list check-targets fail "^FAIL release-ties: no list of used spares" "$work/no_list/missing.txt"
  expect no_list check-spares fail "^FAIL spares: no list of used spares" "$work/no_list/missing.txt"
  printf '%s %s\n' $tie $gate > "$work/no_list/garbled.txt"
  expect no_list check-spares fail "^FAIL spares: .* line 1 names no spare cell" "$work/no_list/garbled.txt"
fi

echo "eco checks of $level: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
