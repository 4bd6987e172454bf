#!/bin/sh
set -e
if [ $# -lt 6 ]; then
    echo "usage: sh tools/equiv_job.sh FOLDER TOP CLOCKS BUDGET_S THREADS LIBERTY.. > FOLDER/job.yaml" >&2
    exit 2
fi
folder=$1 top=$2 clocks=$3 budget=$4 threads=$5
shift 5

quoted() {
    printf "'%s'" "$1"
    shift
    for item in "$@"; do printf ", '%s'" "$item"; done
}

# An x in the reference (an index past the end of a vector, say) may take any value in the
# netlist, as synthesis was free to choose it.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/inputs/ref.findings"; then
    golden_x=dont_care
fi

cat <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "$@")]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quoted $clocks)]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: $budget
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

if [ -d "$folder/inputs/hints" ]; then
    echo "hints: ['inputs/hints']"
fi
