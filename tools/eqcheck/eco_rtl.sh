#!/usr/bin/env bash
# Proof of the ECO levels' RTL patches on one level, run by tools/tools.mk: the RTL patched for
# releases 2.1 and 2.2 against the working tree's RTL, both with the level's own defines, register by
# register from the first frame, with only the data inputs of core.candidate_queue.cand_data[28:26]
# cut, and the working tree's s_axi_bvalid and s_axi_rvalid each taken through an AND with cfg_rst_n
# Usage: eco_rtl.sh LEVEL WORK_FOLDER
set -uo pipefail
level=$1
work=$2
root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
cd "$root" || exit 1
cut_register=core.candidate_queue.cand_data
cut_bits="26 27 28"
status=0
export TMPDIR=/tmp

# eqcheck refuses a path through a link and inputs in its own folder, so each job runs in the real
# folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "${work:?}"/*
mkdir -p "$work/in" "$work/copies/eco"

# Patched copy of the RTL
cp -r rtl "$work/copies/eco/rtl"
for rtl_patch in eco/rtl.patch eco/rtl_2_2.patch; do
    if ! patch -d "$work/copies/eco" -p1 --quiet --forward --no-backup-if-mismatch < $rtl_patch; then
        echo "FAIL $level: $rtl_patch does not apply to rtl/"
        exit 1
    fi
done
changed=$(diff -rq rtl "$work/copies/eco/rtl" | sed -n "s|^Files \(rtl/[^ ]*\) and .* differ$|\1|p")
if [ -z "$changed" ] || diff -rq rtl "$work/copies/eco/rtl" | grep -qv '^Files '; then
    echo "FAIL $level: the RTL patches change no file of rtl/, or add or remove one"
    exit 1
fi

# Both sides read the level's files from their own folder, so a file outside rtl/ would be the same on
# both, and so would the whole design if the level read none of the changed files.
for file in $FILES; do
    case $file in
        rtl/*) ;;
        *) echo "FAIL $level: $file of the design file is outside rtl/"; exit 1 ;;
    esac
done
if ! printf '%s\n' $FILES | grep -qxF "$changed"; then
    echo "FAIL $level: the level reads none of the files that the RTL patches change ($changed)"
    exit 1
fi

lib_flags=""
for lib in $LIBS; do
    lib_flags="$lib_flags --lib $lib"
done
parameter_flags=""
for parameter in $PARAMETERS; do
    parameter_flags="$parameter_flags -G $parameter"
done
define_flags=""
for define in $DEFINES; do
    define_flags="$define_flags -D $define"
done

# reference NAME FOLDER [GATED]: the flat word-level design of the level's files in FOLDER, in which
# the data inputs of the cut bits come from a new input port (cut_data) instead of their own logic.
# With GATED, each of the two response valids leaves through an AND with cfg_rst_n.
reference() {
    local name=$1 folder=$2 gated=${3:-}
    if ! (cd "$folder" && $SYNTH ref --top "$TOP" $lib_flags $parameter_flags $define_flags --threads "$THREADS" \
        --findings "$work/$name.findings" --json "$work/$name.json" -o "$work/$name.ref.v" $FILES) \
        > "$work/$name.ref.log" 2>&1; then
        echo "FAIL $level: no reference of $name, $(grep -m 1 -i error "$work/$name.ref.log")"
        return 1
    fi
    python3 - "$work/$name.json" "$work/$name.cut.json" "$TOP" "$cut_register" "$gated" $cut_bits <<'PYTHON'
import json, re, sys
source, target, top, register, gated = sys.argv[1:6]
bits = [int(bit) for bit in sys.argv[6:]]
design = json.load(open(source))
module = design["modules"][top]
if "cut_data" in module["ports"]:
    sys.exit(f"{top} already has a port cut_data")
if register not in module["netnames"]:
    sys.exit(f"no register {register}")
outputs = [module["netnames"][register]["bits"][bit] for bit in bits]
numbers = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
cut = list(range(max(numbers) + 1, max(numbers) + 1 + len(bits)))
flops = [cell for cell in module["cells"].values() if cell["type"].startswith("$") and "dff" in cell["type"]]
found = 0
for output, new in zip(outputs, cut):
    drivers = [cell for cell in flops if output in cell["connections"]["Q"]]
    if len(drivers) != 1:
        sys.exit(f"{len(drivers)} flops drive bit {output} of {register}")
    connections = drivers[0]["connections"]
    connections["D"][connections["Q"].index(output)] = new
    found += 1
module["ports"]["cut_data"] = {"direction": "input", "bits": cut}
module["netnames"]["cut_data"] = {"bits": cut, "hide_name": 0}

if gated:
    width = format(1, "032b")
    reset = module["ports"]["cfg_rst_n"]["bits"]
    next_bit = max(cut) + 1
    for port in ("s_axi_bvalid", "s_axi_rvalid"):
        old = module["ports"][port]["bits"]
        if len(old) != 1 or module["netnames"][port]["bits"] != old:
            sys.exit(f"port {port} is not one bit of its own net")
        module["cells"][f"gated_{port}"] = {
            "hide_name": 0, "type": "$and", "attributes": {},
            "parameters": {"A_SIGNED": format(0, "032b"), "A_WIDTH": width, "B_SIGNED": format(0, "032b"),
                           "B_WIDTH": width, "Y_WIDTH": width},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": old, "B": reset, "Y": [next_bit]}}
        module["ports"][port]["bits"] = [next_bit]
        module["netnames"][port]["bits"] = [next_bit]
        next_bit += 1
    print("s_axi_bvalid and s_axi_rvalid gated with cfg_rst_n")

# The reader's own wire names (_123_) are dropped, so that every flop is named after its RTL
# register and the checker pairs all of them by name.
for name in [name for name in module["netnames"] if re.fullmatch(r"_[0-9]+_", name)]:
    del module["netnames"][name]
json.dump(design, open(target, "w"))
print(f"{found} data inputs of {register} cut")
PYTHON
    [ $? -eq 0 ] || { echo "FAIL $level: the cut of $name failed"; return 1; }
}

# Golden: taken down to gate cells as well, so that each flop of either side is named after its RTL
# register. Its undefined values stay free.
golden() {
    local name=$1
    reference "$@" > "$work/$name.cut.log" || { cat "$work/$name.cut.log"; return 1; }
    yosys -q -l "$work/$name.yosys.log" -p "read_json $work/$name.cut.json; hierarchy -top $TOP; techmap; opt_clean; write_verilog -noexpr -noattr $work/in/$name.v" > /dev/null 2>&1 \
        || { echo "FAIL $level: the golden $name was not written, see $work/$name.yosys.log"; return 1; }
}

# Candidate: gate cells with its undefined values set to 0, since eqcheck refuses an x in the
# candidate. The golden's stay free, so a pass also says that none of them reaches a register or an
# output.
candidate() {
    local name=$1
    reference "$@" > "$work/$name.cut.log" || { cat "$work/$name.cut.log"; return 1; }
    yosys -q -l "$work/$name.yosys.log" -p "read_json $work/$name.cut.json; hierarchy -top $TOP; techmap; setundef -zero; opt_clean; write_verilog -noexpr -noattr $work/in/$name.v" > /dev/null 2>&1 \
        || { echo "FAIL $level: the candidate $name was not written, see $work/$name.yosys.log"; return 1; }
}

golden release_2_0 "$root" gated || exit 1
candidate eco "$work/copies/eco" || exit 1

# planted NAME FILE SED: the patched copy with one file changed further
planted() {
    local name=$1 file=$2 edit=$3
    local copy=$work/copies/$name
    cp -r "$work/copies/eco" "$copy"
    sed -i "$edit" "$copy/$file"
    if cmp -s "$work/copies/eco/$file" "$copy/$file"; then
        echo "FAIL $level: '$edit' changes nothing in $file"
        return 1
    fi
    candidate $name "$copy"
}

# Planted faults: STATUS.core_ready inverted, the neighbours of the field changed and either valid
# without its gate or on the core's reset must differ, the field itself changed must not
planted status rtl/gadwall_config_slave.sv \
    's/register_value\[1\] = ready_synced;/register_value[1] = !ready_synced;/' || exit 1
planted bit_29 rtl/gadwall_candidate_queue.sv \
    "s/cand_data <= {3'b0, drain_index, /cand_data <= {3'b1, drain_index, /" || exit 1
planted bit_25 rtl/gadwall_candidate_queue.sv \
    "s/cand_data <= {3'b0, drain_index, drain_index == drain_final, /cand_data <= {3'b0, drain_index, drain_index != drain_final, /" || exit 1
planted field rtl/gadwall_candidate_queue.sv \
    "s/cand_data <= {3'b0, drain_index, /cand_data <= {3'b0, ~drain_index, /" || exit 1
planted bvalid rtl/gadwall_htf.sv \
    's/assign s_axi_bvalid = slave_bvalid & cfg_rst_n;/assign s_axi_bvalid = slave_bvalid;/' || exit 1
planted rvalid rtl/gadwall_htf.sv \
    's/assign s_axi_rvalid = slave_rvalid & cfg_rst_n;/assign s_axi_rvalid = slave_rvalid \& rst_n;/' || exit 1

liberty=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
output_bits=$(python3 -c '
import json, sys
ports = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]["ports"].values()
print(sum(len(port["bits"]) for port in ports if port["direction"] == "output"))
' "$work/release_2_0.json" "$TOP")

# job NAME CANDIDATE: registers paired from the first frame, with both clocks and every input free
job() {
    local name=$1 netlist=$2
    mkdir -p "$work/$name"
    cat > "$work/$name.yaml" <<YAML
input_paths:
  - ['in/release_2_0.v']
  - ['in/$netlist.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$liberty]
registers: paired
mode: strict
fine_cells: both
golden_x: free
clock: ['clk', 'cfg_clk']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: '$name/report.json'
log_file: '$name/eqcheck.log'
trace_vcd: '$name/trace.vcd'
YAML
}

# run NAME EXPECT: EXPECT is proved or fails. A proof must pair every register and compare every
# output.
run() {
    local name=$1 expect=$2
    local start=$SECONDS
    (cd "$work" && $EQUIV --config "$name.yaml" > "$name.log" 2>&1)
    local result=$?
    local seconds=$((SECONDS - start))
    local figures
    figures=$(python3 - "$work/$name/report.json" "$output_bits" <<'PYTHON' 2> /dev/null
import json, sys
report = json.load(open(sys.argv[1]))
if report["exit_code"] == 0:
    points = report["comparison"]["compare_points_compared"]
    outputs = report["counted"]["outputs_compared"]
    registers = report["registers"]
    unpaired = registers["unpaired"]
    print(f"{registers['paired']} registers paired ({unpaired[0]} and {unpaired[1]} left), {points} points compared, {outputs} of them outputs")
    if unpaired != [0, 0] or registers["renamed_count"] or registers["turned_count"] or outputs != int(sys.argv[2]):
        sys.exit(3)
else:
    failing = (report.get("diagnosis") or {}).get("failing") or [{}]
    point = failing[0].get("candidate")
    print(report["why"].split(";")[0] + (f", first at {point}" if point else ""))
PYTHON
)
    local whole=$?
    if [ $result -eq 0 ] && [ "$expect" = proved ] && [ $whole -eq 0 ]; then
        echo "PASS $level $name: proved in $seconds s, $figures"
    elif [ $result -eq 0 ] && [ "$expect" = proved ]; then
        echo "FAIL $level $name: proved in $seconds s, but not every register and all $output_bits outputs, ${figures:-no report}"
        status=1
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

job eco eco
run eco proved
job status status
run status fails
job bit_29 bit_29
run bit_29 fails
job bit_25 bit_25
run bit_25 fails
job field field
run field proved
job bvalid bvalid
run bvalid fails
job rvalid rvalid
run rvalid fails
exit $status
