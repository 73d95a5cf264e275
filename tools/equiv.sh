#!/usr/bin/env bash
# usage: tools/equiv.sh NETLIST STAGES WORK BUDGET_S THREADS [REFERENCE_TREE]
set -u
cd "$(dirname "$0")/.."
root=$PWD
netlist=$(realpath "$1")
stages=$(realpath "$2")
budget=$4
threads=$5
design=fetlar_pfu

# The reference RTL is that of the working tree, or of a tree with its own
# design.json, such as an earlier commit taken from git.
reference=$root
if [[ $# -ge 6 ]]; then
    [[ -f $6/design.json ]] || { echo "ERROR equiv: no design.json in the reference tree $6"; exit 2; }
    reference=$(realpath "$6")
fi

# eqcheck refuses paths through symbolic links and inputs in its working folder,
# so the job runs in the real folder with every input one folder below.
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/in"
mkdir -p "$work/in"
[[ -f $netlist ]] || { echo "ERROR equiv: no netlist $1"; exit 2; }
[[ -f $stages/hints.lec ]] || { echo "ERROR equiv: no synthesis stages in $2"; exit 2; }
cp -r "$stages" "$work/in/stages"

# KEYS THAT THE HINTS NEED
# The hints name the job keys that their synthesis run needs. Clock gates made
# from register enables need clock_gates: as_enables. Any other key stops the
# job, since it would widen what a pass claims.
extra_keys=""
while read -r key value; do
    case "$key $value" in
        "clock_gates: as_enables") extra_keys+="$key $value"$'\n' ;;
        *) echo "ERROR equiv: the hints ask for '$key $value', which this job does not take"; exit 2 ;;
    esac
done < <(sed -n 's/^# the job needs //p' "$stages/hints.lec")

# LIBRARIES
libs=$(FLOW_HOME=${FLOW_HOME:?FLOW_HOME is not set} tclsh <<< "source $root/flow/settings.tcl; puts [corner_libs SS]") \
    || { echo "ERROR equiv: cannot list the libraries"; exit 2; }
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
rtl=$(cd "$reference" && python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))') \
    || { echo "ERROR equiv: cannot list the RTL files of $reference"; exit 2; }

# REFERENCE
# scan_out is tied low in the RTL and driven by the chains after stitching, so it
# leaves both designs; scan_en is held low below.
gatesyn ref --top $design "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    --threads "$threads" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "ERROR equiv: the reference was not written"; exit 2; }

# NETLIST WITHOUT SCAN_OUT
python3 - "$netlist" "$work/in/net.v" <<'EOF' || { echo "ERROR equiv: cannot take scan_out off the netlist"; exit 2; }
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(";")
header, rest = text[:header_end], text[header_end:]
header, count = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
rest, declared = re.subn(r"\boutput\s+(\[15:0\]\s*)scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1 or declared != 1:
    sys.exit("no scan_out port")
open(sys.argv[2], "w").write(header + rest)
EOF

# JOB
# Two clocks, so glitches and crossings are not judged (control_rule off).
lib_list=$(printf "'%s', " $libs)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
${extra_keys}threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -n 15 run.log
case $status in
    0) echo "PASS equiv: $netlist equals the RTL of $reference ($seconds s)" ;;
    1) echo "FAIL equiv: not equivalent ($seconds s, report.json)" ;;
    2) echo "FAIL equiv: no answer (exit 2) after $seconds s, budget $budget s" ;;
    *) echo "FAIL equiv: eqcheck exit $status ($seconds s, run.log)" ;;
esac
[[ $status -eq 0 ]]
