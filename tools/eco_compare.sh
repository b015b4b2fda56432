#!/usr/bin/env bash
# Registers of the ECO, by two equivalence runs in DIR, whose in/ holds base.v (the routed netlist),
# old.v (its synthesis) and new.v (the new synthesis), scan outputs taken off. The first run must
# prove base.v equal to old.v; the second lists the registers of old.v whose next state differs in
# new.v. DIR/differing.txt gets their names.
set -euo pipefail

dir=$(realpath "$1")
threads=$2
shift 2
libs=()
for library in "$@"; do
    libs+=("$(realpath "$library")")
done

cd "$dir"
rm -rf control change differing.txt
mkdir -p control change

job() {
    echo "input_paths: ['in/$1.v', 'in/$2.v']"
    echo "verilog_design1_top: 'conv3d'"
    echo "verilog_design2_top: 'conv3d'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "registers: paired"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "max_reported_differences: 1000"
    echo "report_json: '$3/report.json'"
    echo "log_file: '$3/eqcheck.log'"
}

# ROUTED AGAINST ITS SYNTHESIS
job base old control > control.yaml
if ! eqcheck --config control.yaml > control/run.log 2>&1; then
    tail -n 3 control/run.log
    echo "eco_compare: the routed netlist is not proved equal to its synthesis"
    exit 1
fi

# OLD AGAINST NEW SYNTHESIS
# New registers have no partner, so the run ends without a verdict (exit 2) and the report's diagnosis
# lists the points that differ. Any other end, or a list shorter than its count, fails.
job old new change > change.yaml
status=0
eqcheck --config change.yaml > change/run.log 2>&1 || status=$?
if [ "$status" -ne 2 ] && [ "$status" -ne 1 ]; then
    tail -n 3 change/run.log
    echo "eco_compare: the comparison of the two syntheses ended with status $status"
    exit 1
fi
python3 - change/report.json > differing.txt <<'LIST' || exit 1
import json
import sys

diagnosis = json.load(open(sys.argv[1])).get("diagnosis") or {}
failing = diagnosis.get("failing") or []
if not failing:
    sys.exit("eco_compare: the comparison names no point that differs")
if len(failing) != diagnosis.get("failing_found"):
    sys.exit(f"eco_compare: the report lists {len(failing)} of {diagnosis.get('failing_found')} differing points")
for name in sorted({point["golden"].split("$")[0] for point in failing}):
    print(name)
LIST
grep -h "diagnosis: registers without partner\|points rest on" change/run.log | sed 's/^.*diagnosis: //' > unpartnered.txt
echo "eco_compare: $(wc -l < differing.txt) registers differ"
