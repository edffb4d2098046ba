#!/bin/sh
# Equivalence of one netlist with the RTL in functional mode, run by tools/tools.mk

set -eu
netlist=$1
stages=$2
work=$3

# eqcheck refuses a path through a link and inputs in its own folder, so the
# job runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Reference without the scan outputs
lib_flags=""
for lib in $LIBS; do
    lib_flags="$lib_flags --lib $lib"
done
parameter_flags=""
for parameter in $PARAMETERS; do
    parameter_flags="$parameter_flags -G $parameter"
done
define_flags=""
for define in ${DEFINES:-}; do
    define_flags="$define_flags -D $define"
done
$SYNTH ref --top "$TOP" $lib_flags $parameter_flags $define_flags --remove-port scan_out --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $FILES

# Netlist without the scan outputs
# Scan chains end on scan_out once they are stitched, while the RTL ties it low.
python3 - "$netlist" "$work/in/net.v" "$TOP" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("scan_out is not declared once as an output in " + source)
open(target, "w").write(text)
PYTHON

boxes=""
if [ -f "$work/in/ref.v.boxes" ]; then
    boxes=", 'in/ref.v.boxes'"
fi
liberty=$(for lib in $LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')

# With two clocks the glitch and crossing rules are off, and scan_en is held at 0.
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v'$boxes]
  - ['in/net.v'$boxes]
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
YAML

cd "$work"
$EQUIV --config job.yaml
