#!/bin/bash
# Planted faults that the testbench must catch. Each fault is an edit of a copy of the repository,
# which must change its file, and the bench of that copy must then fail; the copy without an edit
# must pass. The gating faults need the trial RTL of the bin-group clock gates (its rtl/ folder,
# with gadwall_row_bank.sv and gadwall_accumulator.sv) and the grouping to select.
# Usage: plant.sh [-t TRIAL_RTL] [-g GROUPS] [-r ROW_GATE] [-l LEVEL] [-j THREADS] WORK_FOLDER [FAULT...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
trial=""
groups=4
row_gate=1
level=gadwall_asap7
threads=4
while getopts "t:g:r:l:j:" option; do
  case $option in
    t) trial=$(cd "$OPTARG" && pwd) ;;
    g) groups=$OPTARG ;;
    r) row_gate=$OPTARG ;;
    l) level=$OPTARG ;;
    j) threads=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
work=${1:-/tmp/bench_faults}
shift $(( $# > 0 ? 1 : 0 ))
only=" $* "
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0

# copy NAME: the working tree's tracked files, with the trial's RTL and grouping when given
copy() {
  local name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name/project"
  (cd "$root" && git ls-files -z | xargs -0 cp --parents -t "$work/$name/project")
  if [ -n "$trial" ]; then
    cp "$trial/gadwall_row_bank.sv" "$trial/gadwall_accumulator.sv" "$work/$name/project/rtl/" || return 1
    python3 - "$work/$name/project/designs/$level.json" "$groups" "$row_gate" <<'PY' || return 1
import json, sys
path, groups, row_gate = sys.argv[1:]
design = json.load(open(path))
wanted = ["GADWALL_BIN_GROUPS=" + groups, "GADWALL_ROW_GATE=" + row_gate]
for holder in (design, design["bench"]):
    holder["defines"] = [d for d in holder["defines"] if not d.startswith(("GADWALL_BIN_GROUPS", "GADWALL_ROW_GATE"))]
    holder["defines"] += wanted
json.dump(design, open(path, "w"), indent=2)
PY
  fi
}

# Failures of each run, with the gating case that was running when each came
summary() {
  local folder=$1
  for log in "$folder"/bench/run.*.log; do
    [ -f "$log" ] || continue
    grep -q "BENCH PASS" "$log" && continue
    local run=$(basename "$log" .log)
    awk -v run="${run#run.}" '
      BEGIN { phase = "outside the gating cases" }
      /^gating: .* done$/ { phase = "outside the gating cases"; next }
      /^gating: / { phase = substr($0, 9); next }
      /^BENCH FAIL at/ { count[phase]++; if (!(phase in first)) { first[phase] = $0; order[++n] = phase } }
      END {
        for (i = 1; i <= n; i++)
          printf "    %s, %s: %d failures, first: %s\n", run, order[i], count[order[i]], substr(first[order[i]], 1, 260)
      }' "$log"
  done
}

# plant NAME EXPECT FILE PERL: EXPECT is pass or fail; PERL edits the copy's FILE
plant() {
  local name=$1 expect=$2 file=${3:-} edit=${4:-}
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
    return
  fi
  if ! copy $name; then
    echo "FAIL $name: the copy was not made"; status=1; return
  fi
  local project=$work/$name/project
  if [ -n "$file" ]; then
    cp "$project/$file" "$work/$name/original"
    perl -0pi -e "$edit" "$project/$file"
    if cmp -s "$work/$name/original" "$project/$file"; then
      echo "FAIL $name: the edit changes nothing in $file"; status=1; return
    fi
    diff -u "$work/$name/original" "$project/$file" > "$work/$name/edit.diff"
  fi
  (cd "$project" && signoff run signoff/$level.toml --only design,bench -j $threads --out "$work/$name/signoff") \
    > "$work/$name/signoff.log" 2>&1
  local design=$(grep -m 1 -E '^(PASS|FAIL|ERROR) +design' "$work/$name/signoff.log")
  local bench=$(grep -m 1 -E '^(PASS|FAIL|ERROR) +bench' "$work/$name/signoff.log")
  if [[ "$design" != PASS* ]]; then
    echo "FAIL $name: the design check did not pass: ${design:-no verdict}"; status=1; return
  fi
  if [ "$expect" = pass ] && [[ "$bench" == PASS* ]]; then
    echo "PASS $name: $bench"
  elif [ "$expect" = fail ] && [[ "$bench" == FAIL* ]]; then
    echo "PASS $name: caught, $bench"
    summary "$work/$name/signoff"
  else
    echo "FAIL $name: expected the bench to $expect, got: ${bench:-no verdict}"; status=1
    summary "$work/$name/signoff"
  fi
}

plant baseline pass

# A design file left at release 1.3
plant release_13 fail designs/$level.json 's/"GADWALL_ID_MAJOR=2"/"GADWALL_ID_MAJOR=1"/g; s/"GADWALL_ID_MINOR=0"/"GADWALL_ID_MINOR=3"/g'

# The write response masked by the slave's reset like the ready outputs, so that a write of ID taken
# at edge 2 of a configuration reset answers OKAY at edge 3
plant id_response_in_reset fail rtl/gadwall_config_slave.sv \
  's/assign s_axi_bresp = \{write_slave_error, 1.b0\};/assign s_axi_bresp = {write_slave_error & ~reset, 1'"'"'b0};/'

if [ -z "$trial" ]; then
  echo "bench faults: gating faults not run, no trial RTL given"
  exit $status
fi

# Gating faults in the trial's group enables, every row
plant gating_baseline pass
plant lane1_term fail rtl/gadwall_row_bank.sv \
  's/\n *\| \(set_valid1 & \(set_bin1\[4 -: SELECT_BITS\] == SELECT_BITS.\(group\)\)\)//'
plant decode_off_by_one fail rtl/gadwall_row_bank.sv \
  's/== SELECT_BITS.\(group\)\)\)/== SELECT_BITS'"'"'(group + 1)))/g'
plant clear_term fail rtl/gadwall_row_bank.sv \
  's/(SELECT_BITS.\(group\)\)\)\n *)\| clear;/$1| (clear & (group != GROUPS - 1));/'
plant delayed_set fail rtl/gadwall_row_bank.sv \
  's/assign group_enable\[group\] = (.*?)\n *\| clear;/logic set_delayed;\n\n      always_ff \@(posedge clk) begin\n        set_delayed <= $1;\n      end\n\n      assign group_enable[group] = set_delayed | clear;/s'
plant group_stuck_closed fail rtl/gadwall_row_bank.sv \
  's/\.enable     \(group_enable\[group\]\),/.enable     (group_enable[group] & (group != GROUPS - 1)),/'
plant shared_decode fail rtl/gadwall_row_bank.sv \
  's/assign group_enable\[group\] = .*?\n *\| clear;/assign group_enable[group] = ((set_valid0 | set_valid1)\n                                   & ((set_valid0 ? set_bin0[4 -: SELECT_BITS] : set_bin1[4 -: SELECT_BITS]) == SELECT_BITS'"'"'(group)))\n                                 | clear;/s'

echo "bench faults: $([ $status -eq 0 ] && echo all as expected || echo some not as expected)"
exit $status
