#!/bin/bash
# Copies of the ASAP7 ECO level's final database, each with one fault, through the checks that
# pass spare cells. Every fault must fail its step and the clean copy must pass every check.
# Usage: prove.sh [WORK_FOLDER]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
build=$(cd "${BUILD:-$root/build}" && pwd)
work=${1:-$build/spare_exemptions}
frozen=gadwall_asap7
level=${frozen}_eco
router=$(make -s -C "$root" --no-print-directory --eval 'router: ; @echo $(PNR) $(PNR_FLAGS)' router)
status=0
mkdir -p "$work"
work=$(cd "$work" && pwd)

# copy NAME FAULT: a build folder with the faulty final database and the frozen level's stages
copy() {
  local name=$1 fault=$2
  rm -rf "$work/$name"
  mkdir -p "$work/$name/$frozen"
  for stage in floorplan place stitch; do
    ln -s "$build/$frozen/$stage" "$work/$name/$frozen/$stage"
  done
  LEVEL=$frozen KIT=asap7 IN_DIR=$build/$level/final OUT_DIR=$work/$name/$level/final FAULT=${fault:+$here/$fault} \
    $router "$here/apply.tcl" > "$work/$name/apply.log" 2>&1 \
    || { echo "FAIL $name: no faulty copy, see $work/$name/apply.log"; status=1; return 1; }
}

# checks NAME: the three checks as make runs them, on the copy in place of a built layout
checks() {
  local name=$1
  local copy=$work/$name/$level
  make -s -k -C "$root" --no-print-directory BUILD="$work/$name" LEVEL=$level CLOCK_STAGE=final \
    -o "$copy/final/gadwall_htf.def" \
    check-layout-$level check-clock-slew-$level layout-targets-$level > "$work/$name/checks.log" 2>&1
  cat "$copy/final/check_floorplan.log" "$copy/checks/clock_slew/final/check_clock_slew.log" \
    "$copy/checks/layout/check_layout.log" 2>/dev/null \
    | grep -e "^PASS" -e "^FAIL" -e " passed, " -e "spare flops left out" > "$work/$name/verdicts.txt"
}

# expect NAME PATTERN: a line of the copy's verdicts must match
expect() {
  local name=$1 pattern=$2
  local line
  line=$(grep -m 1 -e "$pattern" "$work/$name/verdicts.txt")
  if [ -n "$line" ]; then
    echo "$name: $line"
  else
    echo "FAIL $name: no line matching '$pattern', see $work/$name/checks.log"
    status=1
  fi
}

# clean copy
if copy clean ""; then
  checks clean
  expect clean "^floorplan check of $level: [0-9]* passed, 0 failed"
  expect clean "^clock slew of $level at .*, 0 failed"
  expect clean "^layout targets of $level: [0-9]* passed, 0 failed"
  expect clean "^PASS scan-flops:"
  expect clean "^PASS tie-cones:"
fi

# faults
declare -A steps=(
  [off_chain]="^FAIL scan-chains: .*scan flops are on no chain"
  [plain_flop]="^FAIL scan-flops: .*config_slave.word_copy is a plain"
  [unclocked_register]="^FAIL clock-slew-unclocked-register: .*config_slave.word"
  [tie_buffer]="^FAIL tie-cones: .*eco_id_release_buffer"
  [spare_buffer_in_use]="^FAIL tie-cones: .*spare_band_buf0"
  [spare_flop_in_use]="^FAIL scan-flops: .*spare_slave_flop0 is a plain"
  [spare_flop_on_data]="^FAIL clock-slew-unclocked-register: .*spare_"
)
for name in off_chain plain_flop unclocked_register tie_buffer spare_buffer_in_use spare_flop_in_use spare_flop_on_data; do
  copy $name $name.tcl || continue
  checks $name
  expect $name "${steps[$name]}"
done

# start layout
# One byte more in the frozen level's final DEF must stop the round before it starts.
for name in start_clean start_changed; do
  rm -rf "$work/$name"
  mkdir -p "$work/$name/$frozen/final"
  cp "$build/$frozen/final/gadwall_htf.def" "$work/$name/$frozen/final/"
  if [ $name = start_changed ]; then
    echo >> "$work/$name/$frozen/final/gadwall_htf.def"
  fi
  make -C "$root" --no-print-directory BUILD="$work/$name" LEVEL=$level -o "$work/$name/$frozen/final/gadwall_htf.def" \
    "$work/$name/$level/round/inputs.sha1" > "$work/$name/round.log" 2>&1
  echo $? > "$work/$name/round.status"
done
if [ "$(cat "$work/start_clean/round.status")" = 0 ] && [ -s "$work/start_clean/$level/round/inputs.sha1" ]; then
  echo "start_clean: round stamp written"
else
  echo "FAIL start_clean: the release 1.2 DEF was refused, see $work/start_clean/round.log"
  status=1
fi
if [ "$(cat "$work/start_changed/round.status")" != 0 ] && grep -q "is not the release 1.2 layout" "$work/start_changed/round.log"; then
  echo "start_changed: $(grep -h "is not the release 1.2 layout" "$work/start_changed/round.log")"
else
  echo "FAIL start_changed: the round was not stopped, see $work/start_changed/round.log"
  status=1
fi

if [ $status = 0 ]; then
  echo "spare exemptions: every fault caught, clean copy passes"
else
  echo "spare exemptions: FAILED"
fi
exit $status
