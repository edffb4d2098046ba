#!/usr/bin/env bash
# Roll-in proof of one level, run by tools/tools.mk: the working tree's RTL with the release set to
# 1.3 against release 1.3's patched RTL, register by register from the first frame where the level
# keeps the row gates alone, and otherwise from a reset
# Usage: rollin.sh LEVEL WORK_FOLDER
set -uo pipefail
level=$1
work=$2
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root" || exit 1
release_base=06a0962
release_patch=28c6aa6
status=0
export TMPDIR=/tmp

# eqcheck refuses a path through a link and inputs in its own folder, so each job runs in the real
# folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/*
mkdir -p "$work/in" "$work/release"

# Release 1.3 from history
for commit in $release_base $release_patch; do
    if ! git -C "$root" cat-file -e "$commit^{commit}" 2> /dev/null; then
        echo "FAIL $level: commit $commit of release 1.3 is not in this clone, which must hold the full history"
        exit 1
    fi
done
if ! git -C "$root" archive $release_base rtl | tar -x -C "$work/release"; then
    echo "FAIL $level: the RTL of $release_base could not be read"
    exit 1
fi
if ! git -C "$root" show $release_patch:eco/rtl.patch | patch -d "$work/release" -p1 --quiet --forward --no-backup-if-mismatch; then
    echo "FAIL $level: the patch of $release_patch does not apply to the RTL of $release_base"
    exit 1
fi
if ! git -C "$root" show $release_patch:eco/${level}_eco/design.json > "$work/release/design.json"; then
    echo "FAIL $level: release 1.3 has no design file for ${level}_eco"
    exit 1
fi

# The release design file names the patched copy in its build folder.
release_files=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(sys.argv[2] + "/" + name.removeprefix("build/eco/source/") for name in design["files"]))
' "$work/release/design.json" "$work/release")
release_defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["defines"]))' "$work/release/design.json")

# The level's defines with the release set to 1.3
rollin_defines="GADWALL_ID_MAJOR=1 GADWALL_ID_MINOR=3"
for define in $DEFINES; do
    case $define in
        GADWALL_ID_MAJOR=* | GADWALL_ID_MINOR=*) ;;
        *) rollin_defines="$rollin_defines $define" ;;
    esac
done

lib_flags=""
for lib in $LIBS; do
    lib_flags="$lib_flags --lib $lib"
done
parameter_flags=""
for parameter in $PARAMETERS; do
    parameter_flags="$parameter_flags -G $parameter"
done

# reference NAME DEFINES FILES...: the flat word-level design of one RTL
reference() {
    local name=$1 defines=$2
    shift 2
    local define_flags=""
    for define in $defines; do
        define_flags="$define_flags -D $define"
    done
    $SYNTH ref --top "$TOP" $lib_flags $parameter_flags $define_flags --threads "$THREADS" \
        --findings "$work/in/$name.findings" -o "$work/in/$name.v" "$@" > "$work/$name.ref.log" 2>&1
}

# candidate NAME DEFINES FILES...: a reference taken down to gate cells
# eqcheck takes word-level cells only in the golden, and refuses an x in the candidate. The
# candidate's undefined values are set to 0, while the golden's stay free, so a pass also says that
# none of them reaches an output.
candidate() {
    local name=$1
    reference "$@" || return 1
    yosys -q -l "$work/$name.gates.log" -p "read_verilog -sv -icells $work/in/$name.v; hierarchy -top $TOP; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $work/in/$name.gates.v" > /dev/null 2>&1
}

if ! reference release "$release_defines" $release_files; then
    echo "FAIL $level: no reference of release 1.3, $(grep -m 1 -i error "$work/release.ref.log")"
    exit 1
fi
if ! candidate rollin "$rollin_defines" $FILES; then
    echo "FAIL $level: no reference of the RTL, see $work/rollin.ref.log and $work/rollin.gates.log"
    exit 1
fi
if cmp -s <(grep -v '^/\* generated-by' "$work/in/release.v") <(grep -v '^/\* generated-by' "$work/in/rollin.v"); then
    echo "$level: both references are the same text"
fi

# planted NAME FILE SED: a reference of a rolled-in copy with one file changed
planted() {
    local name=$1 file=$2 edit=$3
    local copy=$work/copies/$name
    for source in $FILES; do
        mkdir -p "$copy/$(dirname "$source")"
        cp "$source" "$copy/$source"
    done
    sed -i "$edit" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
        echo "FAIL $level: '$edit' changes nothing in $file"
        return 1
    fi
    if ! candidate $name "$rollin_defines" $(for source in $FILES; do echo "$copy/$source"; done); then
        echo "FAIL $level: no reference of the copy $name, see $work/$name.ref.log and $work/$name.gates.log"
        return 1
    fi
}

# Row gates alone pair every register with release 1.3. A group gate has no counterpart there, so
# such a level is compared from a reset, with the registers free.
bank_gates=$(printf '%s\n' $FILES | grep '^rtl/bank_gates/.*/gadwall_bank_gates\.sv$')
if [ "$(echo "$bank_gates" | wc -w)" -ne 1 ]; then
    echo "FAIL $level: the design file names no single bank gates implementation"
    exit 1
fi
group_gates=1
if [ "$bank_gates" = rtl/bank_gates/row/gadwall_bank_gates.sv ]; then
    group_gates=0
fi

# Planted faults: one bit of the block code, and on a level with group gates the last group's clear
# term removed
planted block_code rtl/gadwall_config_slave.sv \
    "s/localparam logic \[15:0\] BLOCK_CODE = 16'h4854;/localparam logic [15:0] BLOCK_CODE = 16'h4855;/" || exit 1
if [ $group_gates -eq 1 ]; then
    planted group_clear $bank_gates 's/^\( *\)| clear;$/\1| (clear \& (group != GROUPS - 1));/' || exit 1
fi

boxes=""
if [ -f "$work/in/release.v.boxes" ]; then
    boxes=", 'in/release.v.boxes'"
fi
liberty=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')

# Both resets are held for the specification's minimum of 16 clk cycles. The checker ticks both
# clocks together while they are held, so cfg_clk gets 16 edges too, twice its minimum of 8.
reset_cycles=16

# job NAME CANDIDATE [reset]: registers paired from the first frame, with both clocks and every input
# free, or with a trace from reset in functional mode. With the registers free beside two clocks the
# checker refuses to judge glitches on clocks and resets, so that rule is off from reset, and
# crossings are left to sign-off's own check.
job() {
    local name=$1 netlist=$2 from=${3:-}
    mkdir -p "$work/$name"
    {
        echo "input_paths:"
        echo "  - ['in/release.v'$boxes]"
        echo "  - ['in/$netlist.gates.v'$boxes]"
        echo "verilog_design1_top: '$TOP'"
        echo "verilog_design2_top: '$TOP'"
        echo "liberty_files: [$liberty]"
        if [ "$from" = reset ]; then
            echo "mode: reset"
            echo "reset: {rst_n: 0, cfg_rst_n: 0}"
            echo "reset_cycles: $reset_cycles"
            echo "constants: {scan_en: 0, scan_mode: 0}"
            echo "control_rule: off"
        else
            echo "registers: paired"
            echo "mode: strict"
        fi
        echo "coarse_cells: true"
        echo "fine_cells: both"
        echo "golden_x: free"
        echo "clock: ['clk', 'cfg_clk']"
        echo "threads: $THREADS"
        echo "budget_wall_s: $BUDGET_S"
        echo "report_json: '$name/report.json'"
        echo "log_file: '$name/eqcheck.log'"
        echo "trace_vcd: '$name/trace.vcd'"
    } > "$work/$name.yaml"
}

# run NAME EXPECT: EXPECT is proved or fails
run() {
    local name=$1 expect=$2
    local start=$SECONDS
    (cd "$work" && $EQUIV --config "$name.yaml" > "$name.log" 2>&1)
    local result=$?
    local seconds=$((SECONDS - start))
    local figures=$(python3 - "$work/$name/report.json" <<'PYTHON' 2> /dev/null
import json, sys
report = json.load(open(sys.argv[1]))
if report["exit_code"] == 0:
    points = report["comparison"]["compare_points_compared"]
    outputs = report["counted"]["outputs_compared"]
    registers = report.get("registers") or {}
    if registers.get("paired") is not None:
        unpaired = registers["unpaired"]
        print(f"{registers['paired']} registers paired ({unpaired[0]} and {unpaired[1]} left), {points} points compared, {outputs} of them outputs")
    else:
        print(f"registers free, {points} points compared, {outputs} of them outputs")
else:
    failing = (report.get("diagnosis") or {}).get("failing") or [{}]
    point = failing[0].get("candidate")
    print(report["why"].split(";")[0] + (f", first at {point}" if point else ""))
PYTHON
)
    if [ $result -eq 0 ] && [ "$expect" = proved ]; then
        echo "PASS $level $name: proved in $seconds s, $figures"
    elif [ $result -eq 1 ] && [ "$expect" = fails ]; then
        echo "PASS $level $name: not equal in $seconds s, $figures"
    elif [ $result -eq 0 ]; then
        echo "FAIL $level $name: proved in $seconds s, but a difference was expected"
        status=1
    else
        echo "FAIL $level $name: exit $result after $seconds s, $(tail -n 1 "$work/$name.log" | sed 's/.*Verdict: //')"
        status=1
    fi
}

if [ $group_gates -eq 0 ]; then
    job rollin rollin
    run rollin proved
    job block_code block_code
    run block_code fails
else
    job rollin_from_reset rollin reset
    run rollin_from_reset proved
    job group_clear_from_reset group_clear reset
    run group_clear_from_reset fails
fi
job block_code_from_reset block_code reset
run block_code_from_reset fails
exit $status
