#!/bin/bash
# The footprint and pin checks against copies with one pin moved by one routing track, and a placed
# DEF with a taller die. A clean copy must pass and every changed copy must fail on that item. The
# IHP abstract under check is a copy of the level's release 1.2 abstract unless ABSTRACT gives a
# built one, and the placed DEFs are the build folder's unless IHP_DEF and FAST_DEF give others.
# Usage: run.sh [WORK_FOLDER]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
work=$(mkdir -p "${1:-/tmp/moved_pin}" && cd "${1:-/tmp/moved_pin}" && pwd)
build=${BUILD:-$root/build}
abstract=${ABSTRACT:-$root/footprint/gadwall_ihp.lef}
ihp_def=${IHP_DEF:-$build/gadwall_ihp/place/gadwall_htf.def}
fast_def=${FAST_DEF:-$build/gadwall_asap7_fast/place/gadwall_htf.def}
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

# move_lef SOURCE COPY PIN MICRONS: the pin's rectangles moved up
move_lef() {
  python3 - "$@" <<'PYTHON'
import re, sys
from decimal import Decimal
source, copy, pin, step = sys.argv[1:]
text = open(source).read()
start = text.index(f"\n  PIN {pin}\n")
end = text.index(f"\n  END {pin}\n", start)
def moved(match):
    x0, y0, x1, y1 = (Decimal(value) for value in match.group(1).split())
    return f"RECT  {x0} {y0 + Decimal(step)} {x1} {y1 + Decimal(step)} ;"
block = re.sub(r"RECT\s+([^;]*);", moved, text[start:end])
open(copy, "w").write(text[:start] + block + text[end:])
PYTHON
}

# move_def SOURCE COPY PIN MICRONS: the pin's placement point moved up
move_def() {
  python3 - "$@" <<'PYTHON'
import re, sys
from decimal import Decimal
source, copy, pin, step = sys.argv[1:]
text = open(source).read()
units = Decimal(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
start = text.index(f"\n    - {pin} + NET")
end = text.index(";", start)
def moved(match):
    return f"+ {match.group(1)} ( {match.group(2)} {int(match.group(3)) + int(Decimal(step) * units)} )"
block, count = re.subn(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", moved, text[start:end])
if count != 1:
    sys.exit(f"{pin}: {count} placements")
open(copy, "w").write(text[:start] + block + text[end:])
PYTHON
}

# raise_die SOURCE COPY MICRONS: the die's top edge, over the west arm, moved up
raise_die() {
  python3 - "$@" <<'PYTHON'
import re, sys
from decimal import Decimal
source, copy, step = sys.argv[1:]
text = open(source).read()
units = Decimal(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA ([^;]*);", text, re.M)
points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
top = max(y for _, y in points)
moved = " ".join(f"( {x} {y + int(Decimal(step) * units) if y == top else y} )" for x, y in points)
open(copy, "w").write(text[:die.start(1)] + moved + " " + text[die.end(1):])
PYTHON
}

# expect NAME OUTCOME ITEM COMMAND...: the command passes, or fails with a line on the item
expect() {
  local name=$1 outcome=$2 item=$3 log=$work/$1.log
  shift 3
  (cd "$root" && "$@") > "$log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q " 0 failed$" "$log"; then
    verdict PASS "$name: passes, $(grep -h ": [0-9]* passed, 0 failed$" "$log" | head -n 1)"
  elif [ "$outcome" = fail ] && [ $status -ne 0 ] && grep -qF "FAIL $item" "$log"; then
    verdict PASS "$name: fails, $(grep -hF "FAIL $item" "$log" | head -n 1)"
  else
    verdict FAIL "$name: expected to $outcome, exit $status, see $log"
  fi
}

# IHP abstract, hit_eor one Metal3 track (0.42 um) up
cp "$abstract" "$work/ihp_clean.lef"
move_lef "$abstract" "$work/ihp_moved.lef" hit_eor 0.42
expect ihp_abstract_clean pass "" make --no-print-directory check-footprint-gadwall_ihp BUILD="$work/build" FOOTPRINT_LEF="$work/ihp_clean.lef"
expect ihp_abstract_moved fail "pin hit_eor" make --no-print-directory check-footprint-gadwall_ihp BUILD="$work/build" FOOTPRINT_LEF="$work/ihp_moved.lef"

# The reference itself edited, with the sums of release 1.2
move_lef "$root/footprint/gadwall_ihp.lef" "$work/gadwall_ihp.lef" hit_eor 0.42
expect ihp_reference_edited fail "reference" python3 scripts/check_footprint.py --level gadwall_ihp \
  --sums footprint/release_1.2.sha256 "$work/gadwall_ihp.lef" "$work/ihp_clean.lef"

# Placed DEFs, hit_eor one track up on IHP and cand_data[0] one M4 track (0.048 um) up on the grade
for item in "gadwall_ihp $ihp_def hit_eor 0.42" "gadwall_asap7_fast $fast_def cand_data[0] 0.048"; do
  read -r level def pin step <<< "$item"
  if [ ! -s "$def" ]; then
    verdict FAIL "${level}_placed: no placed DEF at $def, run make place first"
    continue
  fi
  cp "$def" "$work/${level}_clean.def"
  move_def "$def" "$work/${level}_moved.def" "$pin" "$step"
  expect "${level}_placed_clean" pass "" make --no-print-directory "check-pins-$level" PINS_DEF="$work/${level}_clean.def"
  expect "${level}_placed_moved" fail "pin $pin" make --no-print-directory "check-pins-$level" PINS_DEF="$work/${level}_moved.def"
done

# Placed IHP DEF with the west arm one row track taller
if [ -s "$ihp_def" ]; then
  raise_die "$ihp_def" "$work/gadwall_ihp_die.def" 0.42
  expect gadwall_ihp_placed_die fail "die" make --no-print-directory check-pins-gadwall_ihp PINS_DEF="$work/gadwall_ihp_die.def"
fi

echo "moved pin: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
