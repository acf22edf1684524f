#!/usr/bin/env bash
# usage: equiv.sh NETLIST WORK_DIR, with TOP, RTL, LIBS, TERNARY_ENTRIES, CLOCKS, CONSTANTS (name=value),
# SCAN_OUTPUTS, HINTS, BUDGET_S and THREADS from the environment
set -euo pipefail

netlist=$(realpath -e "$1")
mkdir -p "$2"
work=$(realpath -e "$2")
inputs=$work/in
rm -rf "$inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$inputs"

# eqcheck refuses paths through symbolic links, so every input is named by its real path
libs=()
for lib in $LIBS; do
    libs+=("$(realpath -e "$lib")")
done
rtl=()
for file in $RTL; do
    rtl+=("$(realpath -e "$file")")
done

# reference without the scan outputs
ref_args=(--top "$TOP" -G "TERNARY_ENTRIES=$TERNARY_ENTRIES" --findings "$inputs/findings.txt")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
for port in $SCAN_OUTPUTS; do
    ref_args+=(--remove-port "$port")
done
gatesyn ref "${ref_args[@]}" -o "$inputs/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 4; }

# netlist copy whose scan outputs are plain wires
python3 - "$netlist" "$inputs/net.v" "$TOP" $SCAN_OUTPUTS <<'PYTHON'
import re
import sys

source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv: module {top} not found in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"equiv: {source} has no port {' '.join(missing)}")
kept = ", ".join(name for name in names if name not in ports)
body = text[header.end():]
for port in ports:
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {source}")
open(target, "w").write(text[:header.start()] + f"module {top} ({kept});" + body)
PYTHON

# values that the reference leaves free may take any value that serves
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$inputs/findings.txt"; then
    golden_x=dont_care
fi

hints=()
if [ -d "$HINTS" ]; then
    cp -r "$HINTS" "$inputs/stages"
    hints=("in/stages")
fi

quote() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}

constants=()
for pair in $CONSTANTS; do
    constants+=("${pair%%=*}: ${pair##*=}")
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(quote "${libs[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quote $CLOCKS)
control_rule: off
constants: {$(IFS=,; echo "${constants[*]}")}
hints: $(quote "${hints[@]}")
budget_wall_s: $BUDGET_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status), see $work/run.log"
    exit 1
fi
echo "equivalence: PASS"
