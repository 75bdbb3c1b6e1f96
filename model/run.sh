#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Generate, compile and check one Murphi model
# ----------------------------------------------------------------------
#
# Usage: run.sh MODEL [FLAG]
# With FLAG, the named alternative is switched on and the check must fail.
# BUFFERS=N in the environment sets the model's tile-buffer count, and
# PATIENCE=N the pipeline model's commit patience.

set -eu

model=$1
flag=${2:-}
buffers=${BUFFERS:-}
patience=${PATIENCE:-}
here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../build/model}
threads=8
limit=300

if ! command -v rumur > /dev/null 2>&1; then
    echo "$model: FAIL, rumur is not installed (apt package rumur)"
    exit 1
fi
mkdir -p "$build"

# ----------------------------------------------------------------------
# Model source, with one alternative switched on
# ----------------------------------------------------------------------

name=$model${flag:+_$flag}${buffers:+_b$buffers}${patience:+_p$patience}
source=$build/$name.m
if [ -n "$flag" ]; then
    if ! grep -q "^  $flag *: false;" "$here/$model.m"; then
        echo "$name: FAIL, $model.m has no alternative $flag"
        exit 1
    fi
    sed "s/^  $flag\( *\): false;/  $flag\1: true;/" "$here/$model.m" > "$source"
else
    cp "$here/$model.m" "$source"
fi
if [ -n "$buffers" ]; then
    if ! grep -q "^  BUFFERS *: [0-9]*;" "$source"; then
        echo "$name: FAIL, $model.m has no buffer count"
        exit 1
    fi
    sed -i "s/^  BUFFERS\( *\): [0-9]*;/  BUFFERS\1: $buffers;/" "$source"
fi
if [ -n "$patience" ]; then
    if ! grep -q "^  PATIENCE *: [0-9]*;" "$source"; then
        echo "$name: FAIL, $model.m has no commit patience"
        exit 1
    fi
    sed -i "s/^  PATIENCE\( *\): [0-9]*;/  PATIENCE\1: $patience;/" "$source"
fi

# ----------------------------------------------------------------------
# Generate, compile, run
# ----------------------------------------------------------------------

rumur --quiet --threads $threads --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout $limit "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log")
first_error=$(awk '/error trace for the error/ { getline; while ($0 ~ /^[[:space:]]*$/) getline; sub(/^[[:space:]]+/, ""); print; exit }' "$build/$name.log")
if [ -z "$first_error" ]; then
    first_error=$(grep -m 1 -E "not hit|error:" "$build/$name.log" | sed 's/^[[:space:]]*//' || true)
fi
grep -E "cover \"" "$build/$name.log" | sed "s/^[[:space:]]*/  /" || true

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if [ $status -eq 124 ]; then
    echo "$name: FAIL, ran past $limit s (log $build/$name.log)"
    exit 1
fi
if [ -z "$flag" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: PASS, $states states in $seconds s on $threads threads"
        exit 0
    fi
    echo "$name: FAIL, ${first_error:-verifier exit $status} (log $build/$name.log)"
    exit 1
fi
if [ $status -ne 0 ] && grep -q "error(s) found" "$build/$name.log"; then
    echo "$name: counterexample as expected, $first_error, after $states states in $seconds s"
    exit 0
fi
echo "$name: FAIL, the alternative gave no counterexample (log $build/$name.log)"
exit 1
