#!/usr/bin/env bash
# usage: equiv_netlists.sh GOLDEN CANDIDATE WORK_DIR, with TOP, LIBS, CLOCKS, CONSTANTS (name=value), BUDGET_S and
# THREADS from the environment. Registers are paired by name. Exit 0 when equal; 1 when points differ, which go to
# WORK_DIR/points.txt as INSTANCE/PIN (D for a register's data) or a port name; 2 when the proof gives no answer.
# SWEEP=1 asks for one sweep that lists the points left, which passes when none is left and none undecided,
# but proves nothing.
set -euo pipefail

golden=$(realpath -e "$1")
candidate=$(realpath -e "$2")
mkdir -p "$3"
work=$(realpath -e "$3")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/points.txt"
mkdir -p "$work/in"

# eqcheck refuses paths through symbolic links and inputs in its working folder
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
libs=()
for lib in $LIBS; do
    libs+=("'$(realpath -e "$lib")'")
done
clocks=()
for clock in $CLOCKS; do
    clocks+=("'$clock'")
done
constants=()
for pair in $CONSTANTS; do
    constants+=("${pair%%=*}: ${pair##*=}")
done

cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$(IFS=,; echo "${libs[*]}")]
registers: paired
clock: [$(IFS=,; echo "${clocks[*]}")]
control_rule: off
constants: {$(IFS=,; echo "${constants[*]}")}
max_reported_differences: 400
budget_wall_s: $BUDGET_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB
if [ "${SWEEP:-0}" = 1 ]; then
    echo "search: points" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 1 run.log
if [ "$status" -eq 0 ]; then
    echo "netlist equivalence: PASS"
    exit 0
fi

# the points that differ, in the netlists' own names
python3 - "$work/report.json" "$work/points.txt" <<'PYTHON'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
failing = (report.get("diagnosis") or {}).get("failing") or []
undecided = (report.get("diagnosis") or {}).get("undecided")
points = []
for item in failing:
    name = item["golden"]
    pins = {"data": "D", "enable": "ENA", "clock": "CLK"}
    if re.search(r":\w+$", name):
        register, pin = name.rsplit(":", 1)
        points.append(register.split("$")[0] + "/" + pins.get(pin, pin))
    elif re.fullmatch(r"[\w\[\]]+", name):
        points.append(name)
    else:
        instance, pin = re.fullmatch(r"(.*)\.([\w]+(?:\[\d+\])?)", name).groups()
        points.append(f"{instance}/{pin}")
open(sys.argv[2], "w").write("".join(point + "\n" for point in points))
print(f"netlist equivalence: {len(points)} points differ, {undecided} undecided")
if points:
    sys.exit(1)
sys.exit(0 if undecided == 0 and "points-left" in report.get("why", "") + str(report.get("reasons")) else 2)
PYTHON
