#!/usr/bin/env bash
# DIR holds in/layout.v already. The checker wants real paths and its inputs one folder below it.
set -euo pipefail

top=$1
dir=$(realpath "$2")
hints=$(realpath "$3")
threads=$4
removed=$5
shift 5
libs=()
while [ "$1" != "--" ]; do
    libs+=("$(realpath "$1")")
    shift
done
shift
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done

cd "$dir"
rm -rf in/hints in/ref.v in/ref.v.boxes in/ref.found report.json
cp -r "$hints" in/hints

# REFERENCE
gatesyn ref --top "$top" ${libs[@]/#/--lib } -o in/ref.v --findings in/ref.found \
    --remove-port "$removed" "${sources[@]}" > ref.log 2>&1

# JOB
# Several clocks: glitches and crossings are left to the crossing check. Scan is compared in
# functional mode. The reference's x (reads past the end of short arrays) may take any value.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/layout.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
grep "Verdict" run.log | tail -1
