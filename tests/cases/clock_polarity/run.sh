#!/bin/bash
# The clock-polarity check against the gating trial's mutant 8, the clock pin of bank 9's row gate
# inverted. The level's own synthesized netlist must pass. The mutant is planted in a copy of the
# repository, which is synthesized and must fail on the gates and mask flops of bank 9 alone.
# Usage: run.sh [-j THREADS] [WORK_FOLDER] [LEVEL...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
threads=3
while getopts "j:" option; do
  case $option in
    j) threads=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
work=$(mkdir -p "${1:-/tmp/clock_polarity}" && cd "${1:-/tmp/clock_polarity}" && pwd)
shift $(( $# > 0 ? 1 : 0 ))
levels=${*:-gadwall_asap7 gadwall_ihp gadwall_asap7_fast}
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

# edit PROJECT FILE PERL: the edit must change the file
edit() {
  local file=$1/$2
  cp "$file" "$file.original"
  perl -0pi -e "$3" "$file"
  if cmp -s "$file.original" "$file"; then
    echo "the edit changes nothing in $2"
    return 1
  fi
  diff -u "$file.original" "$file" >> "$1/../mutant.diff"
  rm "$file.original"
}

for level in $levels; do
  # the level's own netlist
  if make -C "$root" --no-print-directory check-clock-polarity LEVEL=$level THREADS=$threads > "$work/$level.clean.log" 2>&1; then
    verdict PASS "$level clean: $(grep -h "^clock polarity of" "$work/$level.clean.log")"
  else
    verdict FAIL "$level clean: the level's own netlist did not pass ($work/$level.clean.log)"
  fi

  # mutant 8 in a copy
  # The row bank and the bank gates take a parameter that inverts the row gate's clock pin, and
  # the accumulator sets it for bank 9 alone, so that every other bank stays as it is.
  copy=$work/$level/project
  rm -rf "$work/$level"
  mkdir -p "$copy"
  (cd "$root" && git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t "$copy")
  gates=$(python3 -c 'import json, sys; print(next(f for f in json.load(open(sys.argv[1]))["files"] if "/bank_gates/" in f))' \
    "$copy/designs/$level.json")
  if ! { edit "$copy" rtl/gadwall_accumulator.sv 's/gadwall_row_bank row_bank \(/gadwall_row_bank #(.INVERTED_ROW_GATE(row == 9)) row_bank (/' \
      && edit "$copy" rtl/gadwall_row_bank.sv 's/module gadwall_row_bank \(/module gadwall_row_bank #(parameter bit INVERTED_ROW_GATE = 0) (/;
           s/gadwall_bank_gates bank_gates \(/gadwall_bank_gates #(.INVERTED_ROW_GATE(INVERTED_ROW_GATE)) bank_gates (/' \
      && edit "$copy" "$gates" 's/module gadwall_bank_gates \(/module gadwall_bank_gates #(parameter bit INVERTED_ROW_GATE = 0) (/;
           s/(row_gate \(\s*\.clk\s*)\(clk\)/$1(INVERTED_ROW_GATE ? ~clk : clk)/'; } > "$work/$level.mutant.log" 2>&1; then
    verdict FAIL "$level mutant 8: $(tail -n 1 "$work/$level.mutant.log")"
    continue
  fi
  make -C "$copy" --no-print-directory check-clock-polarity LEVEL=$level THREADS=$threads BUILD="$work/$level/build" \
    >> "$work/$level.mutant.log" 2>&1
  status=$?
  report=$work/$level/build/$level/checks/clock_polarity/synth/polarity.rpt
  if [ $status -eq 0 ] || [ ! -s "$report" ]; then
    verdict FAIL "$level mutant 8: the check did not fail ($work/$level.mutant.log)"
    continue
  fi

  # Every fault must lie in bank 9, and every gate and mask flop of bank 9 must be one.
  faults=$(awk -F'\t' 'NR > 1 && $3 != "ok"' "$report" | wc -l)
  elsewhere=$(awk -F'\t' 'NR > 1 && $3 != "ok" && $1 !~ /^core\.accumulator\.bank\[9\]\./' "$report" | wc -l)
  bank=$(awk -F'\t' 'NR > 1 && $1 ~ /^core\.accumulator\.bank\[9\]\./' "$report" | wc -l)
  first=$(grep -h "^FAIL" "$work/$level.mutant.log" | head -n 1 | cut -c 1-240)
  if [ "$faults" -gt 0 ] && [ "$elsewhere" -eq 0 ] && [ "$faults" -eq "$bank" ]; then
    verdict PASS "$level mutant 8: $faults faults, all of bank 9, $first"
  else
    verdict FAIL "$level mutant 8: $faults faults, $elsewhere outside bank 9, $bank targets in bank 9 ($report)"
  fi
done

echo "clock polarity cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
