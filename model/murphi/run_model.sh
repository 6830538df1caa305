#!/bin/bash
# ============================================================================
# run_model.sh : generate, compile and check one Murphi model
# ============================================================================
#
# run_model.sh NAME MODEL DEADLOCK EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or the error text that a deliberately wrong variant must
# produce. Every configuration gets five minutes of checking. A wrong variant
# is searched on one thread: with several threads the search order varies
# from run to run, and a variant that breaks two properties then reports
# either one first.

set -u

name=$1
model=$2
deadlock=$3
expect=$4
shift 4

build=${MODEL_BUILD:-build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
if [ "$expect" != pass ]; then
    threads=1
fi
mkdir -p "$build"
source="$build/$name.m"
log="$build/$name.log"

# Constants
cp "$model" "$source"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant *: .*;" "$source"; then
        echo "FAIL $name: no constant $constant in $model"
        exit 1
    fi
    sed -i "s/^  $constant *: .*;/  $constant : $value;/" "$source"
done

# Generate and compile
for tool in rumur cc; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $name: $tool is not installed"
        exit 1
    fi
done
if ! rumur "$source" -o "$build/$name.c" --deadlock-detection "$deadlock" \
        --threads "$threads" > "$log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker (see $log)"
    exit 1
fi
if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1; then
    echo "FAIL $name: the checker did not compile (see $log)"
    exit 1
fi

# Check
start=$(date +%s)
timeout "$limit" "$build/$name" --counterexample-trace diff > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1)
reported=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
    echo "FAIL $name: checking ran past $limit s"
    exit 1
fi

if [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
        echo "PASS $name: $explored, $seconds s"
        exit 0
    fi
    echo "FAIL $name: ${reported:-checker exit status $status} (see $log)"
    exit 1
fi

if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$log" \
        && grep -qF "$expect" "$log"; then
    echo "PASS $name: wrong variant rejected, \"$expect\", $explored, $seconds s"
    exit 0
fi
echo "FAIL $name: expected \"$expect\", got ${reported:-no error} (see $log)"
exit 1
