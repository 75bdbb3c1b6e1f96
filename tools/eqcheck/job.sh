#!/bin/sh
# ----------------------------------------------------------------------
# job.sh
# Job file of eqcheck for one netlist check
# ----------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so FOLDER must be
# a real path, and the reference, the netlist and its hints lie in FOLDER/in.

set -e
folder=$1
top=$2
clocks=$3
threads=$4
wall=$5
shift 5

mkdir -p "$folder/in"
job=$folder/job.yaml

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: ["
    separator=""
    for library in "$@"; do
        printf "%s'%s'" "$separator" "$(realpath "$library")"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    printf "clock: ["
    separator=""
    for clock in $clocks; do
        printf "%s'%s'" "$separator" "$clock"
        separator=", "
    done
    echo "]"
    # With two clocks the pulse rule is off, so glitches on clocks and resets go unchecked
    echo "control_rule: off"
    if [ -n "$SCAN_ENABLE" ]; then
        echo "constants: {$SCAN_ENABLE: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$job"
