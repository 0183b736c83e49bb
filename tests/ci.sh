#!/usr/bin/env bash
# Continuous-integration steps

set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log"
    fi
}

# Check the verdict line of a partial sign-off run
verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_step() {
    local name=$1
    shift
    step "$name" bash -c "signoff run $* 2>&1 | tee build/ci/$name.signoff.log; test \${PIPESTATUS[0]} -eq 0 && tail -n 1 build/ci/$name.signoff.log | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'"
}

# Run the project's own fast tests
step model_tests python3 -m pytest -q model
step unit_tests tests/unit/run.sh

# Judge lock, design.json, the bench, its mutants and coverage, beside the flow.
# Eight jobs, because the mutant check is the longest step once the twelve
# runs take 40 s, and the flow beside it uses four threads.
signoff_step signoff_function signoff/ptb.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function -j 8 > build/ci/function.out 2>&1 &
function_job=$!

# Take the design through placement; the timing repair after placement is
# left to the full build, because at this size it adds about 11 minutes
step flow make synth place PNR_TIMING_DRIVEN=0 PNR_PLACE_REPAIR=0

# Collect the function step
wait "$function_job"
cat build/ci/function.out
if grep -q "^ci: signoff_function: pass" build/ci/function.out; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
    failures+=("signoff_function")
fi

# Judge the placed database's constraints and taps
signoff_step signoff_early signoff/ptb.toml --early build/pnr/5_detail_place.odb --out build/signoff/ci_early

# Hold the placed design to the floorplan and scan targets
step check_floorplan make check-floorplan

# The route gate check must give its verdict on each of its cases
step route_gate_cases make check-route-gate-cases

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
