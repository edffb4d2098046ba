#!/bin/bash
# Planted faults in the ECO round's guards: each must stop the round or the rerouted-net
# check, and the copy without a fault must pass both. Each case is a copy of the repository whose
# build folder holds only the frozen level's final layout, taken from this checkout's build folder,
# and make's -o keeps make from rebuilding that layout.
# Usage: plant.sh [-l LEVEL] WORK_FOLDER [FAULT...], LEVEL a release 2.0 level with its final layout built
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
level=gadwall_asap7
while getopts "l:" option; do
  case $option in
    l) level=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
work=${1:-/tmp/eco_round_faults}
shift $(( $# > 0 ? 1 : 0 ))
only=" $* "
mkdir -p "$work"
work=$(cd "$work" && pwd)
final=$root/build/$level/final
round=build/${level}_eco/round/gadwall_htf
status=0
for file in gadwall_htf.def gadwall_htf.odb; do
  test -s "$final/$file" || { echo "FAIL: no final layout of $level, $final/$file is missing"; exit 1; }
done

# copy NAME: the working tree's files, untracked ones included, and the frozen final layout
copy() {
  local name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name/project/build/$level/final"
  (cd "$root" && git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t "$work/$name/project") \
    && cp "$final/gadwall_htf.def" "$final/gadwall_htf.odb" "$work/$name/project/build/$level/final/"
}

# round NAME: the round of the copy, its log in the case folder
run_round() {
  local name=$1
  (cd "$work/$name/project" && make -o build/$level/final/gadwall_htf.def $round.odb THREADS=4) \
    > "$work/$name/round.log" 2>&1
}

# rerouted NAME DEF: the rerouted-net check of the copy's round against DEF as its final
run_rerouted() {
  local name=$1 def=$2
  (cd "$work/$name/project" && python3 eco/rerouted.py build/$level/final/gadwall_htf.def "$def" \
    --patch-nets build/${level}_eco/round/patch_nets.txt --way-nets build/${level}_eco/round/way_nets.txt) \
    > "$work/$name/rerouted.log" 2>&1
}

wanted() { [ "$only" = "  " ] || [[ "$only" == *" $1 "* ]]; }

# expect_stop NAME MESSAGE: the round must fail, with MESSAGE in its log
expect_stop() {
  local name=$1 message=$2
  if run_round $name; then
    echo "FAIL $name: the round passed"; status=1
  elif grep -q -- "$message" "$work/$name/round.log"; then
    echo "PASS $name: caught, $(grep -m 1 -o -- "$message.*" "$work/$name/round.log" | cut -c 1-160)"
  else
    echo "FAIL $name: the round failed without '$message', last line: $(tail -n 1 "$work/$name/round.log")"; status=1
  fi
}

if wanted baseline; then
  copy baseline
  if ! run_round baseline; then
    echo "FAIL baseline: the round failed, last line: $(tail -n 1 "$work/baseline/round.log")"; status=1
  elif ! run_rerouted baseline $round.def; then
    echo "FAIL baseline: $(head -n 1 "$work/baseline/rerouted.log")"; status=1
  else
    echo "PASS baseline: $(grep -c '^eco:' "$work/baseline/round.log") round lines, $(head -n 1 "$work/baseline/rerouted.log")"
  fi
fi

# The start database is another layout, next to the signed-off DEF
if wanted start_database; then
  copy start_database
  cp "$root/build/${level}_eco/final/gadwall_htf.odb" "$work/start_database/project/build/$level/final/gadwall_htf.odb"
  expect_stop start_database "not the signed-off"
fi

# The start DEF is not the signed-off one
if wanted start_def; then
  copy start_def
  perl -0pi -e 's/^(DESIGN gadwall_htf ;)$/$1\n# planted/m' "$work/start_def/project/build/$level/final/gadwall_htf.def"
  expect_stop start_def "is not the release 2.0 layout"
fi

# The list of used spares lacks one that the patch uses
if wanted used_list_short; then
  copy used_list_short
  sed -i '$d' "$work/used_list_short/project/eco/${level}_eco/used_spares.txt"
  expect_stop used_list_short "the list of used spares gives"
fi

# A patch connects a spare cell that is in use already
if wanted spare_twice; then
  copy spare_twice
  patch_file=$work/spare_twice/project/eco/${level}_eco/patch.tcl
  first=$(grep -m 1 -o 'spare_x[0-9]*y[0-9]*_[a-z0-9]*' "$patch_file")
  second=$(grep -o 'spare_x[0-9]*y[0-9]*_[a-z0-9]*' "$patch_file" | grep -v -x "$first" | grep -v tie | head -n 1)
  sed -i "s/$second/$first/g" "$patch_file"
  expect_stop spare_twice "is in use at"
fi

# edit NAME SED: the copy's patch file changed by SED, which must change it
edit_patch() {
  local name=$1 edit=$2
  local patch_file=$work/$name/project/eco/${level}_eco/patch.tcl
  cp "$patch_file" "$work/$name/patch.original"
  sed -i "$edit" "$patch_file"
  ! cmp -s "$patch_file" "$work/$name/patch.original"
}

if wanted reset_port; then
  copy reset_port
  if edit_patch reset_port 's/\[port_load cfg_rst_n\]/[port_load s_axi_rvalid]/g'; then
    expect_stop reset_port "drives 0 pins, not one"
  else
    echo "FAIL reset_port: the edit changes nothing in the patch file"; status=1
  fi
fi

if wanted valid_port; then
  copy valid_port
  if edit_patch valid_port 's/\(drive_port_buffer .*\) s_axi_bvalid$/\1 s_axi_bready/'; then
    expect_stop valid_port "has no driving cell"
  else
    echo "FAIL valid_port: the edit changes nothing in the patch file"; status=1
  fi
fi

# edit_def NAME MODE: a copy of the baseline round's DEF with the first routed net outside the patch
# changed, its wire (MODE wire: its first wire starts one unit further east) or its pins (MODE pins:
# its last cell pin leaves it)
edit_def() {
  local name=$1 mode=$2
  mkdir -p "$work/$name"
  rm -rf "$work/$name/project" && ln -s "$work/baseline/project" "$work/$name/project"
  python3 - "$work/baseline/project/$round.def" "$work/baseline/project/build/${level}_eco/round/patch_nets.txt" \
    "$work/$name/final.def" "$mode" <<'EOF' > "$work/$name/edit.log"
import re, sys
text = open(sys.argv[1]).read()
patch = set(open(sys.argv[2]).read().split())
mode = sys.argv[4]
start = text.index("\nNETS ")
for match in re.finditer(r"\n    - (\S+) .*?;", text[start:], re.S):
    body = match.group(0)
    if match.group(1) in patch or "ROUTED" not in body:
        continue
    if mode == "wire":
        point = re.search(r"ROUTED (\S+) \( (\d+) (\d+) \)", body)
        if not point:
            continue
        moved = body.replace(point.group(0), f"ROUTED {point.group(1)} ( {int(point.group(2)) + 1} {point.group(3)} )", 1)
    else:
        pins = re.findall(r"\( (?!PIN )\S+ \S+ \)", body.split("+")[0])
        if len(pins) < 3:
            continue
        moved = body.replace(pins[-1], "", 1)
    at = start + match.start()
    open(sys.argv[3], "w").write(text[:at] + moved + text[at + len(body):])
    print(f"{mode} of {match.group(1)} changed")
    break
else:
    sys.exit("no net to edit")
EOF
  grep -q "changed" "$work/$name/edit.log"
}

if { wanted outside_wire || wanted outside_pins; } && [ ! -s "$work/baseline/project/$round.def" ]; then
  echo "FAIL outside_wire, outside_pins: need the baseline case's round"; status=1
fi

# A net outside the patch rewired: the check passes but counts and names it, for the goal on rerouted nets
if wanted outside_wire && [ -s "$work/baseline/project/$round.def" ]; then
  if ! edit_def outside_wire wire; then
    echo "FAIL outside_wire: no net edited"; status=1
  else
    net=$(sed 's/^wire of \(.*\) changed$/\1/' "$work/outside_wire/edit.log")
    run_rerouted outside_wire "$work/outside_wire/final.def"
    if grep -q -F "other net $net rewired" "$work/outside_wire/rerouted.log" \
        && grep -q "and 1 other start net;" "$work/outside_wire/rerouted.log"; then
      echo "PASS outside_wire: counted, $(head -n 1 "$work/outside_wire/rerouted.log")"
    else
      echo "FAIL outside_wire: $net not counted, $(head -n 1 "$work/outside_wire/rerouted.log")"; status=1
    fi
  fi
fi

# A net outside the patch lost a pin: the check fails
if wanted outside_pins && [ -s "$work/baseline/project/$round.def" ]; then
  if ! edit_def outside_pins pins; then
    echo "FAIL outside_pins: no net edited"; status=1
  elif run_rerouted outside_pins "$work/outside_pins/final.def"; then
    echo "FAIL outside_pins: the rerouted-net check passed"; status=1
  else
    echo "PASS outside_pins: caught, $(cat "$work/outside_pins/edit.log"), $(grep -m 1 'outside the patch, net' "$work/outside_pins/rerouted.log")"
  fi
fi

echo "round faults: $([ $status -eq 0 ] && echo all as expected || echo some not as expected)"
exit $status
