#!/bin/bash
# The power split by unit on a few lines of release-5's IHP instance report, the antenna diode's
# negative internal power among them, and on copies with one bad value each.
# Usage: run.sh [WORK_FOLDER]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
work=$(mkdir -p "${1:-/tmp/power_units}" && cd "${1:-/tmp/power_units}" && pwd)
passed=0
failed=0

# expect NAME OUTCOME TEXT SED: the script on a copy of the report edited by SED must pass, or
# fail with TEXT in its message
expect() {
  local name=$1 outcome=$2 text=$3 edit=$4
  sed "$edit" "$here/instances.tsv" > "$work/$name.tsv"
  python3 "$root/scripts/power_units.py" --instances "$work/$name.tsv" --edges "$here/edges.tsv" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$outcome" = pass ] && [ $status -eq 0 ] && grep -q -- "$text" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -- "$text" "$work/$name.log" | tr '\t' ' ')"
  elif [ "$outcome" = fail ] && [ $status -eq 1 ] && grep -q -- "$text" "$work/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -m 1 "^ERROR" "$work/$name.log")"
  else
    failed=$((failed + 1))
    echo "FAIL $name: expected to $outcome with '$text', exit $status ($work/$name.log)"
  fi
}

expect report pass $'^other cells\t0\t0\t-0.0000' ''
expect not_a_number fail "is not a number" '/^ANTENNA_1/s/\t0\.0\t/\t0.0x\t/'
expect not_finite fail "not a finite number" '/^ANTENNA_1/s/\t0\.0\t/\tnan\t/'
expect negative_leakage fail "negative switching or leakage" '/^ANTENNA_1/s/\t4\.32/\t-4.32/'
expect wrong_total fail "differ from total" '/^clkbuf_0_clk/s/\t7\.475002348655835e-5$/\t7.6e-5/'

echo "power units cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
