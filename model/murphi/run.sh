#!/usr/bin/env bash
# =============================================================================
# run.sh : generate, compile and check the Murphi models
# =============================================================================

set -euo pipefail

model_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
build_dir=${1:-build/model}
threads=4
time_limit=300

for tool in rumur gcc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run.sh: $tool not found (install the Debian package rumur and gcc)" >&2
        exit 2
    fi
done

mkdir -p "$build_dir"

# Model and its deadlock mode. The message model marks its legal end states
# with a no-op rule, so a state with no enabled rule is a deadlock. The
# open-table model idles on every edge and is checked by its liveness property.
models=(
    "plj_messages   stuck"
    "plj_open_table off"
)

failed=0
passed=0

for entry in "${models[@]}"; do
    read -r name deadlock <<<"$entry"
    source_file="$model_dir/$name.m"
    c_file="$build_dir/$name.c"
    binary="$build_dir/$name"
    log="$build_dir/$name.log"

    if ! rumur --threads "$threads" --deadlock-detection "$deadlock" --colour off \
               --output "$c_file" "$source_file" >"$build_dir/$name.rumur.log" 2>&1; then
        echo "FAIL $name: rumur could not generate the verifier"
        cat "$build_dir/$name.rumur.log"
        failed=$((failed + 1))
        continue
    fi

    if ! gcc -std=gnu11 -O2 -mcx16 -o "$binary" "$c_file" -lpthread \
             >"$build_dir/$name.gcc.log" 2>&1; then
        echo "FAIL $name: the verifier did not compile"
        cat "$build_dir/$name.gcc.log"
        failed=$((failed + 1))
        continue
    fi

    start=$(date +%s)
    status=0
    timeout "$time_limit" "$binary" >"$log" 2>&1 || status=$?
    elapsed=$(( $(date +%s) - start ))
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "FAIL $name: time-out after ${time_limit} s"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$log"; then
        echo "FAIL $name: ${explored:-no state count} (${elapsed} s), see $log"
        grep -E 'failed|Deadlock|deadlock|liveness|read of undefined' "$log" | head -n 5 || true
        failed=$((failed + 1))
    else
        echo "PASS $name: $explored (${elapsed} s)"
        passed=$((passed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
