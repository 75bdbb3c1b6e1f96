#!/bin/sh
# ----------------------------------------------------------------------
# compare.sh
# Register-by-register comparison of two netlists with eqcheck
# ----------------------------------------------------------------------

# Usage: compare.sh FOLDER START.v REFERENCE.v DECLARED.txt TOP "CLOCKS" THREADS WALL LIBERTY...
# FOLDER must be a real path. The rest compares the netlists with the declared
# registers' data inputs cut, each folder regN with all but the Nth cut, and
# scripts/eco_compare.py judges them. eqcheck refuses inputs in its working
# folder, so each run reads its copies from in/.

set -e
folder=$1
start=$2
reference=$3
declared=$4
top=$5
clocks=$6
threads=$7
wall=$8
shift 8
here=$(pwd)
compare=$here/scripts/eco_compare.py

libraries=""
for library in "$@"; do
    libraries="$libraries --lib $(realpath "$library")"
done
clock_options=""
for clock in $clocks; do
    clock_options="$clock_options --clock $clock"
done

# $1 run folder, $2 kept register or -
run() {
    rm -rf "$1" && mkdir -p "$1/in"
    python3 "$compare" cut "$start" "$declared" "$2" "$1/in/start.v"
    python3 "$compare" cut "$reference" "$declared" "$2" "$1/in/reference.v"
    status=0
    (cd "$1" && eqcheck in/start.v in/reference.v --top "$top" $libraries --paired $clock_options \
        --threads "$threads" --wall "$wall" --report report.json --log eqcheck.log > eqcheck.out 2>&1) || status=$?
    echo $status > "$1/exit_code"
}

run "$folder/rest" -
registers=""
index=0
for name in $(grep -v '^#' "$declared"); do
    run "$folder/reg$index" "$name"
    registers="$registers $folder/reg$index"
    index=$((index + 1))
done
python3 "$compare" judge "$declared" "$folder/rest" $registers
