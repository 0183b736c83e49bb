#!/usr/bin/env bash
# Broken copies of the pipeline model

set -u
cd "$(dirname "$0")/../.."

THREADS=2
LIMIT=300
OUT=build/model/cases
MODEL=model/ptb_pipeline.m

# Each case names its patch and the verifier line that must stop it
CASES=(
    'close_at_reissue|invariant "no open write is ready to be re-issued to the host" failed'
    'close_at_reissue_unchecked|Assertion failed: .*merge joined a write that goes to the host in this cycle'
)

refused=0
missed=0

# Count every case as missed when a tool is missing
for tool in rumur cc patch timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "ERROR: $tool not found"
        echo "0 passed, ${#CASES[@]} failed"
        exit 1
    fi
done
mkdir -p "$OUT"

for case in "${CASES[@]}"; do
    name=${case%%|*}
    expected=${case#*|}
    copy=$OUT/$name.m
    log=$OUT/$name.log
    echo "== $name"

    # Make the broken copy
    rm -f "$copy"
    if ! patch --quiet --force --fuzz=0 -r - -o - "$MODEL" "model/cases/$name.patch" >"$copy" 2>"$log"; then
        echo "MISSED $name: the patch does not apply to $MODEL (see $log)"
        missed=$((missed + 1))
        continue
    fi

    # Generate, compile and run its verifier
    if ! rumur --threads "$THREADS" --colour off "$copy" -o "$OUT/$name.c" >>"$log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$OUT/$name" "$OUT/$name.c" -lpthread >>"$log" 2>&1; then
        echo "MISSED $name: the verifier could not be built (see $log)"
        missed=$((missed + 1))
        continue
    fi
    echo "   running with $THREADS threads, limit ${LIMIT} s"
    start=$(date +%s)
    timeout "$LIMIT" "$OUT/$name" >"$log" 2>&1 </dev/null
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Refused only on the expected failure, with an error status
    line=$(grep -m1 -E "$expected" "$log" | sed 's/^[[:space:]]*//')
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ -n "$line" ]; then
        echo "REFUSED $name: $line, after $states in ${seconds} s"
        refused=$((refused + 1))
    else
        other=$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|No error found' "$log" | sed 's/^[[:space:]]*//')
        echo "MISSED $name: exit status $status, ${other:-no verdict} (see $log)"
        missed=$((missed + 1))
    fi
done

echo "$refused passed, $missed failed"
[ "$missed" -eq 0 ]
