#!/bin/bash
# Property proofs for the candidate queue's surviving control mutants 94, 101 and 105: the mutated
# queue, fed as the row scanner feeds it, never writes a slot differently below the fill count or
# while its bank drains. The case "lose", which drops a write, must give a counterexample.
# queue_check.sv is the queue of rtl/gadwall_candidate_queue.sv with the three mutations behind
# parameters. Usage: prove.sh [WORK_FOLDER]
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-/tmp/queue_mutants}
mkdir -p "$work"
cd "$work"
export TMPDIR=/tmp
status=0

prove() {
  local name=$1 parameter=$2 expect=$3
  cat > $name.ys <<YS
read_slang --top check_top -G $parameter -j 1 --single-unit $here/queue_check.sv $here/check_top.sv
proc
flatten
memory_map
opt -nosdff -nodffe
techmap
opt -nosdff -nodffe
dffunmap
techmap
setundef -undriven -zero
setundef -init -zero
aigmap
opt_clean
write_aiger -zinit $name.aig
YS
  if ! yosys -q -s $name.ys > $name.yosys.log 2>&1; then
    echo "FAIL $name: the harness did not build"; status=1; return
  fi
  timeout 600 yosys-abc -c "read_aiger $name.aig; strash; &get; &lcorr; &scl; &put; pdr -T 500" > $name.abc.log 2>&1
  if [ "$expect" = proved ] && grep -q "^Property proved" $name.abc.log; then
    echo "PASS $name: $parameter, property proved"
  elif [ "$expect" = fails ] && grep -q "was asserted in frame" $name.abc.log; then
    echo "PASS $name: $parameter, counterexample found as expected"
  else
    echo "FAIL $name: $parameter, $(tail -n 1 $name.abc.log)"; status=1
  fi
}

prove mutant_94 FORCE_ENTRY=2 proved
prove mutant_101 SLOT4_FILL2_INVERT=1 proved
prove mutant_105 SLOT5_FILL5_ZERO=1 proved
prove lose SLOT4_FILL2_LOSE=1 fails
exit $status
