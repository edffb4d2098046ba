#!/usr/bin/env bash
# Checks of every landing: sign-off's function checks with coverage and mutants, the flow through
# global placement, equivalence, the early sign-off, the floorplan check, the placed pins against
# release 1.2's abstracts and the clock polarity of the accumulator.
set -uo pipefail
cd "$(dirname "$0")/.."

levels=${LEVELS-"gadwall_asap7 gadwall_ihp gadwall_asap7_fast"}
function_checks=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
# The ECO levels' function checks need only the patched copy of the RTL and bench.
eco_levels=${ECO_LEVELS-"gadwall_asap7_eco gadwall_ihp_eco gadwall_asap7_fast_eco"}
log=build/ci
mkdir -p "$log"

passed=0
failed=0
failures=()

# The six function checks are the longest chain, so they keep the normal priority and the steps
# below, which finish well ahead of them, take the cores that the checks leave idle.
step_priority=${STEP_PRIORITY:-10}

# Cores of each function check. Each runs three builds of the bench side by side, so six checks
# with two cores each already fill a 15-core machine. With three, the checks took longer and CI
# went from 29 to 42 minutes.
function_cores=${FUNCTION_CORES:-2}

# run NAME COMMAND...: one step, its output in build/ci/NAME.log
run() {
    local name=$1
    shift
    local start=$SECONDS
    if nice -n "$step_priority" "$@" >"$log/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log/$name.log:"
        tail -n 15 "$log/$name.log" | sed 's/^/      /'
    fi
}

run eco_sources make eco-sources

# function checks on the RTL, every level side by side with the layout
for level in $levels $eco_levels; do
    signoff run "signoff/$level.toml" --only "$function_checks" -j "$function_cores" \
        --out "build/signoff/$level.function" >"$log/function_$level.log" 2>&1 &
    eval "function_pid_$level=$!"
done

# both kits through global placement, side by side
run place make place LEVEL="$levels" THREADS=4 -j2

run rollin make -k prove-rollin LEVEL="$levels" THREADS=4
run eco_rtl make -k -j3 prove-eco-rtl LEVEL="$levels" THREADS=1

for level in $levels; do
    run "four_state_$level" make "four-state-rtl-$level"
    run "clock_polarity_$level" make check-clock-polarity LEVEL="$level"
    run "floorplan_check_$level" make check-floorplan LEVEL="$level"
    run "pins_$level" make check-pins LEVEL="$level"
    run "equivalence_$level" make equivalence LEVEL="$level" NETLIST=place
    run "early_$level" signoff run "signoff/$level.toml" --early "build/$level/place/gadwall_htf.def" \
        --out "build/signoff/$level.early"
done

# waited_for NAME PID: the result of a step that ran in the background
waited_for() {
    local name=$1
    if wait "$2"; then
        passed=$((passed + 1))
        echo "PASS  $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name, last lines of $log/$name.log:"
        tail -n 15 "$log/$name.log" | sed 's/^/      /'
    fi
}

for level in $levels $eco_levels; do
    pid_name="function_pid_$level"
    waited_for "function_$level" "${!pid_name}"
done

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
