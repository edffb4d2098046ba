#!/bin/bash
# Equivalence of the row slice with release 1.1's at every row, 0 to 15: from any start state of
# either copy and with every input free in every cycle, the set port is equal from the third
# cycle on. Planted adder faults must give a counterexample at row 9 and none at row 0.
# SLICE_LEVEL names the design file whose RTL is loaded (gadwall_asap7_fast by default) and
# SLICE_MODULE the module that it uses for a row slice (gadwall_row_slice by default). SLICE_FILES,
# when set, replaces the design file's list (paths from the top of the repository or absolute).
# Usage: prove.sh [WORK_FOLDER [CASE...]]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
work=${1:-/tmp/slice_rows}
shift $(( $# > 0 ? 1 : 0 ))
only=" $* "
release=f1dcbef
limit=${PROOF_TIME_LIMIT:-600}
export TMPDIR=/tmp
mkdir -p "$work"
cd "$work"
passed=0
failed=0

# Release 1.1's row slice, renamed so that both copies load together
rm -rf release
mkdir release
if ! git -C "$root" show $release:rtl/gadwall_row_slice.sv > release/gadwall_row_slice.sv; then
  echo "FAIL release: rtl/gadwall_row_slice.sv not read from $release"
  echo "slice rows: 0 passed, 1 failed"
  exit 1
fi
sed -i 's/\bgadwall_row_slice\b/release_gadwall_row_slice/g' release/gadwall_row_slice.sv

# The level's RTL, as its design file lists it
level=${SLICE_LEVEL:-gadwall_asap7_fast}
module=${SLICE_MODULE:-gadwall_row_slice}
design_files=${SLICE_FILES:-$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                              "$root/designs/$level.json" 2>/dev/null)}
if [ -z "$design_files" ]; then
  echo "FAIL design: no RTL files read from designs/$level.json"
  echo "slice rows: 0 passed, 1 failed"
  exit 1
fi
design_files=$(for file in $design_files; do case $file in /*) echo "$file" ;; *) echo "$root/$file" ;; esac; done)

verdict() {
  if [ "$1" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$1 $2"
}

# prove NAME ROW EXPECT MODULE FILE...: EXPECT is proved or fails
prove() {
  local name=$1 row=$2 expect=$3 top=$4
  shift 4
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
    return
  fi
  rm -rf $name
  mkdir $name

  cat > $name/build.ys <<YS
read_slang --top slice_miter -G ROW=$row -D SLICE_MODULE=$top -j 1 $here/slice_miter.sv release/gadwall_row_slice.sv $*
hierarchy -top slice_miter
proc
flatten
opt_clean
techmap
dffunmap
aigmap
opt_clean
write_aiger -zinit -map $name/miter.map $name/miter.aig
YS
  if ! yosys -q -l $name/build.log -s $name/build.ys > /dev/null 2>&1; then
    verdict FAIL "$name: the miter did not build, $(grep -m 1 -i error $name/build.log)"; return
  fi

  # Every register of both copies must start free, or the proof covers one start state only
  local fixed=$(grep -c '^latch .* \(released\|changed\)\.' $name/miter.map)
  local free=$(grep -c '^init .* \(released\|changed\)\.' $name/miter.map)
  if [ "$fixed" -eq 0 ] || [ "$free" -ne "$fixed" ]; then
    verdict FAIL "$name: $free of the copies' $fixed register bits start free"; return
  fi

  local start=$(date +%s%N)
  timeout $((limit + 60)) yosys-abc -c "read_aiger $name/miter.aig; strash; pdr -T $limit; write_cex -n $name/trace.cex" > $name/abc.log 2>&1
  local seconds=$(printf '%.2f' "$(( $(date +%s%N) - start ))e-9")
  local asserted=$(sed -n 's/^Output \([0-9]*\) of miter .* was asserted in frame \([0-9]*\).*/\1 \2/p' $name/abc.log | head -n 1)
  if grep -q "^Property proved" $name/abc.log; then
    if [ "$expect" = proved ]; then
      verdict PASS "$name: row $row, $top proved equal in $seconds s"
    else
      verdict FAIL "$name: row $row, $top proved equal in $seconds s, but a counterexample was expected"
    fi
  elif [ -n "$asserted" ]; then
    local output=$(sed -n "s/^output ${asserted% *} 0 //p" $name/miter.map)
    local frame=${asserted#* }
    tclsh $here/../gating/trace.tcl $name/miter.map $name/trace.cex | grep '^cycle' > $name/trace.txt
    if [ "$expect" = fails ]; then
      verdict PASS "$name: row $row, $top gives a counterexample in $seconds s, $output in cycle $frame"
    else
      verdict FAIL "$name: row $row, $top gives a counterexample in $seconds s, $output in cycle $frame, trace in $work/$name/trace.txt"
    fi
  else
    verdict FAIL "$name: row $row, undecided after $seconds s, $(tail -n 1 $name/abc.log)"
  fi
}

for row in $(seq 0 15); do
  prove row_$row $row proved $module $design_files
done

# Planted faults: the adder faults escape at row 0, where the product is zero
prove borrow_row9 9 fails borrow_fault_slice $here/planted_slices.sv
prove borrow_row0 0 proved borrow_fault_slice $here/planted_slices.sv
prove sign_row9 9 fails sign_fault_slice $here/planted_slices.sv
prove sign_row0 0 proved sign_fault_slice $here/planted_slices.sv
prove reset_row0 0 fails reset_fault_slice $here/planted_slices.sv

echo "slice rows: $passed passed, $failed failed"
[ $failed -eq 0 ]
