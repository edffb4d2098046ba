#!/bin/bash
# Planted faults in the sequence field and release of the ECO levels, which the patched testbench must
# catch. Each fault edits a copy of the repository after its patched sources are made, and the edit must
# change its file. The bench of that copy must then fail, and the copy without an edit must pass.
# Usage: plant.sh [-l LEVEL] [-j THREADS] WORK_FOLDER [FAULT...]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
level=gadwall_asap7_eco
threads=4
while getopts "l:j:" option; do
  case $option in
    l) level=$OPTARG ;;
    j) threads=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
work=${1:-/tmp/sequence_faults}
shift $(( $# > 0 ? 1 : 0 ))
only=" $* "
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0
queue=build/eco/source/rtl/gadwall_candidate_queue.sv
model=build/eco/source/tb/gadwall_model.sv

# copy NAME: the working tree's files, untracked ones included, with the patched sources made in the copy
copy() {
  local name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name/project"
  (cd "$root" && git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t "$work/$name/project") \
    || return 1
  test -f "$work/$name/project/eco/tb.patch" || return 1
  make -C "$work/$name/project" BUILD=build eco-sources > "$work/$name/sources.log" 2>&1
}

# Failures over all runs, split into those of the sequence check and the rest, with the first of each
summary() {
  local folder=$1
  awk '
    FNR == 1 { run = FILENAME; sub(/.*\/run\./, "", run); sub(/\.log$/, "", run); runs++ }
    /^BENCH PASS/ { passed++ }
    /^BENCH FAIL at/ {
      kind = ($0 ~ /: region with tag |follows candidate .* of the region with tag /) ? "sequence check" : "other checks"
      count[kind]++
      if (!((kind, run) in seen)) { seen[kind, run] = 1; failing[kind]++ }
      sub(/ +$/, "")
      if (!(kind in first)) { first[kind] = run ": " substr($0, index($0, ": ") + 2); order[++n] = kind }
    }
    END {
      printf "    %d of %d runs failed\n", runs - passed, runs
      for (i = 1; i <= n; i++)
        printf "    %s: %d failures in %d runs, first in %s\n", order[i], count[order[i]], failing[order[i]],
               substr(first[order[i]], 1, 240)
    }' "$folder"/bench/run.*.log
}

# plant NAME EXPECT [FILE PERL]...: EXPECT is pass or fail; each PERL edits the copy's FILE, and the word
# frozen in its place puts back the copy's unpatched file
plant() {
  local name=$1 expect=$2
  shift 2
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
    return
  fi
  if ! copy $name; then
    echo "FAIL $name: the copy or its patched sources were not made"; status=1; return
  fi
  local project=$work/$name/project
  local edit=0
  while [ $# -ge 2 ]; do
    local file=$1 change=$2
    shift 2
    edit=$((edit + 1))
    cp "$project/$file" "$work/$name/original.$edit"
    if [ "$change" = frozen ]; then
      cp "$project/${file#build/eco/source/}" "$project/$file"
    else
      perl -0pi -e "$change" "$project/$file"
    fi
    if cmp -s "$work/$name/original.$edit" "$project/$file"; then
      echo "FAIL $name: the edit changes nothing in $file"; status=1; return
    fi
    diff -u "$work/$name/original.$edit" "$project/$file" >> "$work/$name/edit.diff"
  done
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

# A counter that runs on from reset across regions instead of the drain index
plant runs_on fail $queue \
  's/(  \/\/ Output register, zero between candidates\n)/  logic [2:0] run_on_index;\n\n  always_ff \@(posedge clk) begin\n    if (reset) run_on_index <= '"'"'0;\n    else run_on_index <= run_on_index + 3'"'"'(drain_active);\n  end\n\n$1/; s/\{3.b0, drain_index, drain_index == drain_final/{3'"'"'b0, run_on_index, drain_index == drain_final/'

plant off_by_one fail $queue 's/\{3.b0, drain_index, /{3'"'"'b0, drain_index + 3'"'"'d1, /'

plant bit_29 fail $queue 's/\{3.b0, drain_index, /{3'"'"'b001, drain_index, /'

# The drain index left on bits 28:26 between candidates, where it holds the last drain's count
plant between_candidates fail $queue \
  's/(cand_valid <= 1.b0;\n *)cand_data <= .0;/$1cand_data <= {3'"'"'b0, drain_index, 26'"'"'b0};/'

# A design file left at release 2.0
plant release_20 fail eco/$level/design.json 's/"GADWALL_ID_MINOR=1"/"GADWALL_ID_MINOR=0"/g'

# The same faults in the model as well, so that only the sequence check can see them
plant off_by_one_in_model fail \
  $queue 's/\{3.b0, drain_index, /{3'"'"'b0, drain_index + 3'"'"'d1, /' \
  $model 's/\{3.b0, 3.\(position\), /{3'"'"'b0, 3'"'"'(position + 1), /'
plant bit_29_in_model fail \
  $queue 's/\{3.b0, drain_index, /{3'"'"'b001, drain_index, /' \
  $model 's/\{3.b0, 3.\(position\), /{3'"'"'b001, 3'"'"'(position), /'

# Release 2.0's queue, whose bits 28:26 stay zero, under the patched bench and release 2.1's defines
plant frozen_queue fail $queue frozen

echo "sequence faults: $([ $status -eq 0 ] && echo all as expected || echo some not as expected)"
exit $status
