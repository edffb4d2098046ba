#!/bin/bash
# Property proofs of the clock gates: each gated unit of the working tree's RTL gives the same
# outputs as release 1.0 in every cycle after a reset of the specified minimum length, from any
# start state of either copy, apart from state that a reset leaves as it was (named in each
# miter). Each case reads the files and defines of one level's design file, so the accumulator is
# proved once for each implementation of the bank gates. Planted faults must give a
# counterexample. The row order that the queue's proof takes as given is proved on the whole core
# (tests/cases/row_order).
# Usage: prove.sh [WORK_FOLDER [CASE...]]
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(git -C "$here" rev-parse --show-toplevel)
work=${1:-/tmp/gating}
shift $(( $# > 0 ? 1 : 0 ))
only=" $* "
release=1aca42a
limit=${PROOF_TIME_LIMIT:-3000}
fail_limit=600
fail_frames=80
export TMPDIR=/tmp
mkdir -p "$work"
cd "$work"
status=0

# Release 1.0 with its modules renamed, so that both copies load together
rm -rf release
mkdir release
for file in $(git -C "$root" ls-tree --name-only $release rtl/ | grep '\.sv$'); do
  git -C "$root" show $release:$file > release/$(basename $file) || exit 1
done
for module in $(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' release/*.sv); do
  sed -i "s/\b$module\b/release_$module/g" release/*.sv
done

# Miters that carry their own invariants: the frames checked before the induction step, and the
# outputs that hold the invariants
declare -A first_frames=([queue_miter]=20 [row_order_miter]=60)
declare -A invariant_outputs=([queue_miter]="3 4 5 6 7 8" [row_order_miter]="4 5 6 7")

# prove NAME MITER LEVEL EXPECT [FILE SED]: EXPECT is proved or fails, with the RTL files and
# defines of LEVEL's design file; FILE and SED change a copy of one of those files. The kit's cells
# come from proof_cells.sv.
prove() {
  local name=$1 top=$2 level=$3 expect=$4 file=${5:-} edit=${6:-}
  if [ "$only" != "  " ] && [[ "$only" != *" $name "* ]]; then
    return
  fi
  rm -rf $name
  mkdir -p $name/design
  local design=$root/designs/$level.json
  local files defines
  files=$(python3 -c "import json, sys; print(' '.join(f for f in json.load(open(sys.argv[1]))['files'] if not f.startswith('rtl/kit/')))" "$design") \
    && defines=$(python3 -c "import json, sys; print(' '.join('-D ' + d for d in json.load(open(sys.argv[1]))['defines']))" "$design")
  if [ $? -ne 0 ] || [ -z "$files" ]; then
    echo "FAIL $name: no files or defines in $design"; status=1; return
  fi
  for path in $files; do
    mkdir -p $name/design/$(dirname $path)
    cp "$root/$path" $name/design/$path || { echo "FAIL $name: $path is missing"; status=1; return; }
  done
  if [ -n "$file" ]; then
    if [[ " $files " != *" $file "* ]]; then
      echo "FAIL $name: $file is not an RTL file of $level"; status=1; return
    fi
    sed -i "$edit" $name/design/$file
    if cmp -s "$root/$file" $name/design/$file; then
      echo "FAIL $name: '$edit' changes nothing in $file"; status=1; return
    fi
  fi

  local source=$here/$top.sv
  if [ ! -f "$source" ]; then
    source=$(dirname "$here")/${top%_miter}/$top.sv
  fi

  cat > $name/build.ys <<YS
read_slang --top $top -j 1 $defines $here/proof_cells.sv $source $(echo release/*.sv) $(printf "$name/design/%s " $files)
hierarchy -top $top
proc
flatten
tcl $here/fold_gates.tcl
memory_collect
memory_map
opt_expr -mux_undef
techmap
dffunmap
aigmap
opt_clean
write_aiger -zinit -map $name/miter.map $name/miter.aig
YS
  if ! PROOF_TOP=$top yosys -q -l $name/build.log -s $name/build.ys > $name/fold.log 2>&1; then
    echo "FAIL $name: the miter did not build, $(grep -m 1 ERROR $name/build.log)"; status=1; return
  fi
  local folded=$(sed -n 's/^folded \([0-9]*\) clock gates, \([0-9]*\) of them below another gate$/\1 gates folded, \2 nested/p' $name/fold.log)
  if [ -z "$folded" ]; then
    echo "FAIL $name: the fold of the clock gates gave no summary"; status=1; return
  fi

  local seconds_allowed=$limit
  if [ "$expect" = fails ]; then
    seconds_allowed=$fail_limit
  fi
  local frames=${first_frames[$top]:-}
  local invariants_off=""
  for output in ${invariant_outputs[$top]:-}; do
    invariants_off+="zeropo -s -N $output; "
  done

  local start=$SECONDS
  if [ -n "$frames" ] && [ "$expect" = proved ]; then
    # The miter's invariants make the property inductive in one step. pdr stalls on the queue's
    # rank stage counting, so we check the first frames and then the step.
    timeout $((seconds_allowed + 60)) yosys-abc -c "read_aiger $name/miter.aig; strash; bmc3 -F $frames -T $seconds_allowed; write_cex -n $name/trace.cex" > $name/abc.log 2>&1
    if grep -q "^No output asserted in $frames frames" $name/abc.log; then
      timeout $((seconds_allowed + 60)) yosys-abc -c "read_aiger $name/miter.aig; strash; orpos; ind -F 2 -T $seconds_allowed" >> $name/abc.log 2>&1
      sed -i 's/^Networks are equivalent\./Property proved by induction./' $name/abc.log
    fi
  elif [ "$expect" = fails ]; then
    # A planted fault shows within a few dozen cycles of the reset, where bmc finds it in seconds
    # and pdr took up to 8 minutes on the accumulator. Counterexamples count only at the compared
    # outputs or the property, not at the invariants.
    timeout $((seconds_allowed + 60)) yosys-abc -c "read_aiger $name/miter.aig; strash; $invariants_off bmc3 -F $fail_frames -T $seconds_allowed; write_cex -n $name/trace.cex" > $name/abc.log 2>&1
  else
    timeout $((seconds_allowed + 60)) yosys-abc -c "read_aiger $name/miter.aig; strash; pdr -T $seconds_allowed; write_cex -n $name/trace.cex" > $name/abc.log 2>&1
  fi
  local seconds=$((SECONDS - start))
  local failed=$(sed -n 's/^Output \([0-9]*\) of miter .* was asserted in frame \([0-9]*\).*/\1 \2/p' $name/abc.log | head -n 1)
  if grep -q "^Property proved" $name/abc.log; then
    if [ "$expect" = proved ]; then
      echo "PASS $name: proved in $seconds s, $folded"
    else
      echo "FAIL $name: proved in $seconds s, but a counterexample was expected"; status=1
    fi
  elif [ -n "$failed" ]; then
    local output=$(sed -n "s/^output $(echo $failed | cut -d' ' -f1) 0 //p" $name/miter.map)
    local frame=$(echo $failed | cut -d' ' -f2)
    tclsh $here/trace.tcl $name/miter.map $name/trace.cex > $name/trace.txt
    if [ "$expect" = fails ]; then
      echo "PASS $name: counterexample in $seconds s, $output in cycle $frame"
    else
      echo "FAIL $name: counterexample in $seconds s, $output in cycle $frame, trace in $work/$name/trace.txt"; status=1
    fi
  else
    echo "FAIL $name: undecided after $seconds s, $(tail -n 1 $name/abc.log)"; status=1
  fi
}

# Units outside the accumulator, and the whole core, with the grade's design file (8 group gates
# below each row gate)
unit_level=gadwall_asap7_fast
prove core_front core_front_miter $unit_level proved
prove scan scan_miter $unit_level proved
prove queue queue_miter $unit_level proved
prove control control_miter $unit_level proved
prove slave slave_miter $unit_level proved

# The accumulator with each implementation of the bank gates
prove accumulator_row accumulator_miter gadwall_asap7 proved
prove accumulator_row_4_groups accumulator_miter gadwall_ihp proved
prove accumulator_row_8_groups accumulator_miter gadwall_asap7_fast proved

# Reset terms removed, one gate of each kind
prove lane_reset core_front_miter $unit_level fails rtl/gadwall_core.sv 's/assign lane_enable0 = hit_valid0 | lane_awake0 | reset;/assign lane_enable0 = hit_valid0 | lane_awake0;/'
prove scanner_reset scan_miter $unit_level fails rtl/gadwall_row_scanner.sv 's/assign gate_enable = start | awake | reset;/assign gate_enable = start | awake;/'
prove peak_reset scan_miter $unit_level fails rtl/gadwall_peak_finder.sv 's/assign gate_enable = middle_valid | peak_valid | reset;/assign gate_enable = middle_valid | peak_valid;/'
prove rank_reset queue_miter $unit_level fails rtl/gadwall_candidate_queue.sv 's/assign rank_gate_enable = peak_valid | rank_valid | reset;/assign rank_gate_enable = peak_valid | rank_valid;/'
prove counter_reset control_miter $unit_level fails rtl/gadwall_core_control.sv 's/assign counter_enable\[0\] = region_event | reset;/assign counter_enable[0] = region_event;/'
prove staging_reset slave_miter $unit_level fails rtl/gadwall_config_slave.sv 's/assign staging_enable = write_phase | reset;/assign staging_enable = write_phase;/'
# The slot banks have no reset and every slot is written before the drain reads it, so their gate's
# reset term, kept by the rule, changes no output and its removal has no counterexample to find.

# Bank gate faults: the row gate's clear term removed, and in each grouping the last group's
# clear term removed, lane 1's term removed and the group decoded from the wrong bin bits
row_gates=rtl/bank_gates/row/gadwall_bank_gates.sv
prove row_clear accumulator_miter gadwall_asap7 fails $row_gates 's/assign row_enable = set_valid0 | set_valid1 | clear;/assign row_enable = set_valid0 | set_valid1;/'
for grouping in 4 8; do
  case $grouping in
    4) level=gadwall_ihp ;;
    8) level=gadwall_asap7_fast ;;
  esac
  group_gates=rtl/bank_gates/row_${grouping}_groups/gadwall_bank_gates.sv
  prove group_clear_$grouping accumulator_miter $level fails $group_gates 's/^\( *\)| clear;$/\1| (clear \& (group != GROUPS - 1));/'
  prove lane1_term_$grouping accumulator_miter $level fails $group_gates '/^ *| (set_valid1 \& (set_bin1\[4 -: SELECT_BITS\] == SELECT_BITS'"'"'(group)))$/d'
  prove bin_bits_$grouping accumulator_miter $level fails $group_gates 's/set_bin\([01]\)\[4 -: SELECT_BITS\]/set_bin\1[3 -: SELECT_BITS]/g'
done

# Sign-off's surviving mutants that only keep a gate open: equal to release 1.0 as well
prove mutant_11 core_front_miter $unit_level proved rtl/gadwall_core.sv 's/lane_awake0 <= hit_valid0 | front_valid0 | difference_valid0;/lane_awake0 <= hit_valid0 | 1'"'"'b1 | difference_valid0;/'
prove mutant_22 scan_miter $unit_level proved rtl/gadwall_row_scanner.sv 's/awake <= start | reading | next_valid | middle_valid;/awake <= 1'"'"'b1;/'
prove mutant_99 scan_miter $unit_level proved rtl/gadwall_peak_finder.sv 's/assign gate_enable = middle_valid | peak_valid | reset;/assign gate_enable = 1'"'"'b1 | peak_valid | reset;/'
prove mutant_105 queue_miter $unit_level proved rtl/gadwall_candidate_queue.sv 's/if (rank_valid \&\& rank_row == 4'"'"'d0 \&\& write_bank == 1'"'"'(bank)) begin/if (1'"'"'b1 \&\& rank_row == 4'"'"'d0 \&\& write_bank == 1'"'"'(bank)) begin/'
prove counter_gate_open control_miter $unit_level proved rtl/gadwall_core_control.sv '/begin : counter_gate$/,/test_enable/ s/\.test_enable(scan_en),/.test_enable(scan_en | (counter == 4)),/'

# Row order at the queue's input on the whole core, then broken once in the framing window, which
# then spaces the scanner's starts 16 cycles apart, and once in the scanner's read counter
prove row_order row_order_miter $unit_level proved
prove framing_short row_order_miter $unit_level fails rtl/gadwall_input_stage.sv 's/localparam logic \[4:0\] FRAMING_CYCLES = 5'"'"'d20;/localparam logic [4:0] FRAMING_CYCLES = 5'"'"'d15;/'
prove row_skip row_order_miter $unit_level fails rtl/gadwall_row_scanner.sv 's/read_row <= read_row + 4'"'"'(reading);/read_row <= read_row + 4'"'"'(reading) + 4'"'"'(read_row == 4'"'"'d7);/'
exit $status
