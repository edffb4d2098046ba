#!/bin/bash
# Planted faults in the way release 2.2 clears the two AXI response valids with cfg_rst_n, which the
# bench's axi_reset test must catch. Each fault edits a copy of the repository after its patched sources
# are made, and the edit must change its file. The copy's bench runs only the axi_reset test, which must
# fail on each fault and pass on the copy without an edit.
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
work=${1:-/tmp/axi_reset_faults}
shift $(( $# > 0 ? 1 : 0 ))
only=" $* "
mkdir -p "$work"
work=$(cd "$work" && pwd)
status=0
top=build/eco/source/rtl/gadwall_htf.sv
slave=build/eco/source/rtl/gadwall_config_slave.sv

# Three phases of cfg_clk against clk. The third starts from zeros, since a fault that keeps a response
# through the reset is otherwise caught at power-up and never reaches the held cases.
runs='[
  "+test=axi_reset +seed=12 +cfg_ratio=2.01 +verilator+rand+reset+2",
  "+test=axi_reset +seed=13 +cfg_ratio=1.97 +cfg_jitter=3 +verilator+rand+reset+2",
  "+test=axi_reset +seed=14 +cfg_ratio=2.05"
]'

# copy NAME: the working tree's files, untracked ones included, with the patched sources made in the copy
# and the level's bench cut down to the axi_reset runs
copy() {
  local name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name/project"
  (cd "$root" && git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t "$work/$name/project") \
    || return 1
  test -f "$work/$name/project/eco/tb_2_2.patch" || return 1
  python3 - "$work/$name/project/eco/$level/design.json" "$runs" <<'PY' || return 1
import json, sys
path, runs = sys.argv[1:]
design = json.load(open(path))
design["bench"]["plusargs"] = json.loads(runs)
json.dump(design, open(path, "w"), indent=2)
PY
  make -C "$work/$name/project" BUILD=build eco-sources > "$work/$name/sources.log" 2>&1
}

# Failures over all runs by the case that was running and by the check that failed, with the first of
# each. Failures before the first case come from the power-up reset.
summary() {
  local folder=$1
  awk '
    FNR == 1 { run = FILENAME; sub(/.*\/run\./, "", run); sub(/\.log$/, "", run); runs++; phase = "power-up" }
    /^BENCH PASS/ { passed++ }
    /^axi_reset: done/ { phase = "after the cases"; next }
    /^axi_reset: / { phase = substr($0, 12); sub(/ held for .*/, " held", phase); next }
    /^BENCH FAIL at/ {
      if ($0 ~ /at edge [0-9]+ of (a configuration|the power-up) reset/) check = "valids in every reset"
      else if ($0 ~ /held as cfg_rst_n fell|with no access since the reset/) check = "held case"
      else check = "other checks"
      key = phase ", " check
      count[key]++
      if (!((key, run) in seen)) { seen[key, run] = 1; failing[key]++ }
      sub(/ +$/, "")
      if (!(key in first)) { first[key] = substr($0, index($0, ": ") + 2); order[++n] = key }
    }
    END {
      printf "    %d of %d runs failed\n", runs - passed, runs
      for (i = 1; i <= n; i++)
        printf "    %s: %d failures in %d runs, first: %s\n", order[i], count[order[i]], failing[order[i]],
               substr(first[order[i]], 1, 160)
    }' "$folder"/bench/run.*.log
}

# plant NAME EXPECT [FILE PERL]...: EXPECT is pass or fail; each PERL edits the copy's FILE, and the word
# without-PATCH in its place makes the copy's patched sources again without eco/PATCH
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
    if [[ "$change" == without-* ]]; then
      local patches=$(make -s -C "$project" --no-print-directory --eval 'eco-patches: ; @echo $(eco_patches)' eco-patches)
      local kept=$(printf '%s\n' $patches | grep -v -x "eco/${change#without-}" | tr '\n' ' ')
      if [ "$kept" = "$patches " ] || ! make -C "$project" BUILD=build eco-sources eco_patches="$kept" \
          >> "$work/$name/sources.log" 2>&1; then
        echo "FAIL $name: the sources without eco/${change#without-} were not made"; status=1; return
      fi
    else
      perl -0pi -e "$change" "$project/$file"
    fi
    if cmp -s "$work/$name/original.$edit" "$project/$file"; then
      echo "FAIL $name: the edit changes nothing in $file"; status=1; return
    fi
    diff -u "$work/$name/original.$edit" "$project/$file" >> "$work/$name/edit.diff"
  done
  local started=$(date +%s)
  (cd "$project" && signoff run signoff/$level.toml --only design,bench -j $threads --out "$work/$name/signoff") \
    > "$work/$name/signoff.log" 2>&1
  local took="$(( $(date +%s) - started )) s"
  local design=$(grep -m 1 -E '^(PASS|FAIL|ERROR) +design' "$work/$name/signoff.log")
  local bench=$(grep -m 1 -E '^(PASS|FAIL|ERROR) +bench' "$work/$name/signoff.log")
  if [[ "$design" != PASS* ]]; then
    echo "FAIL $name: the design check did not pass: ${design:-no verdict}"; status=1; return
  fi
  if [ "$expect" = pass ] && [[ "$bench" == PASS* ]]; then
    echo "PASS $name: $bench ($took)"
  elif [ "$expect" = fail ] && [[ "$bench" == FAIL* ]]; then
    echo "PASS $name: caught, $bench ($took)"
    summary "$work/$name/signoff"
  else
    echo "FAIL $name: expected the bench to $expect, got: ${bench:-no verdict} ($took)"; status=1
    summary "$work/$name/signoff"
  fi
}

plant baseline pass

# Release 2.1's slave, whose valids fall only with its synchronized reset at edge 3
plant release_21 fail $top without-rtl_2_2.patch

plant bvalid_unqualified fail $top 's/assign s_axi_bvalid = slave_bvalid & cfg_rst_n;/assign s_axi_bvalid = slave_bvalid;/'

plant rvalid_unqualified fail $top 's/assign s_axi_rvalid = slave_rvalid & cfg_rst_n;/assign s_axi_rvalid = slave_rvalid;/'

# Both valids qualified with the core's reset port
plant core_reset_port fail $top 's/(assign s_axi_[br]valid = slave_[br]valid & )cfg_rst_n;/${1}rst_n;/g'

# Both valids cleared by the slave's synchronized reset instead of the port, two edges late
plant synchronized_reset fail $top 's/(assign s_axi_[br]valid = slave_[br]valid & )cfg_rst_n;/${1}~cfg_reset;/g'

# The held write response kept through the slave's reset, so that it comes back once the port rises
plant response_kept fail $slave 's/\n *write_response <= 1.b0;//'

echo "axi_reset faults: $([ $status -eq 0 ] && echo all as expected || echo some not as expected)"
exit $status
