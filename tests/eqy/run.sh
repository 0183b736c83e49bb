#!/usr/bin/env bash
# Equivalence check of the tracker allocation

set -uo pipefail

usage() {
    echo "usage: $0 [rtl | bank_order]" >&2
    echo "FAIL eqy: wrong arguments"
    exit 2
}

case "${1:-rtl}" in
    rtl | bank_order) gate=${1:-rtl} ;;
    *) usage ;;
esac
[ $# -le 1 ] || usage

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/eqy
entries=${EQY_ENTRIES:-96}
jobs=${EQY_JOBS:-3}
run_timeout=${EQY_TIMEOUT:-5400}
build_dir=${EQY_BUILD_DIR:-$root/build/eqy}/${gate}_$entries
label="$gate at $entries entries"
start=$SECONDS

fail() {
    echo "FAIL eqy $label: $1"
    exit 1
}

# Check the tools and inputs
for tool in eqy yosys timeout sed; do
    command -v "$tool" > /dev/null || fail "tool $tool not found"
done
for file in tests/eqy/ptb_allocator.eqy tests/eqy/ptb_allocator_gold.sv rtl/ptb_pkg.sv \
            rtl/ptb_allocator.sv rtl/ptb_allocator_bank.sv; do
    [ -f "$root/$file" ] || fail "$file is missing"
done
[[ $entries =~ ^[0-9]+$ ]] && [ "$entries" -ge 96 ] && [ "$entries" -le 128 ] ||
    fail "EQY_ENTRIES must lie between 96 and 128"
rm -rf "$build_dir"
mkdir -p "$build_dir" || fail "cannot make $build_dir"

# Write the mutant, which takes each search from the highest bank
allocator=rtl/ptb_allocator.sv
if [ "$gate" = bank_order ]; then
    allocator=$build_dir/ptb_allocator_bank_order.sv
    sed 's/for (int b = BANKS - 1; b >= 0; b--) begin/for (int b = 0; b < BANKS; b++) begin/' \
        "$root/rtl/ptb_allocator.sv" > "$allocator"
    [ "$(diff "$root/rtl/ptb_allocator.sv" "$allocator" | grep -c '^>')" -eq 1 ] ||
        fail "the bank order of rtl/ptb_allocator.sv was not found exactly once"
    echo "eqy $label: mutant $allocator"
fi

# Set the size and the allocator in a copy of the configuration
config=$build_dir/ptb_allocator.eqy
sed -e "s/TRACKER_ENTRIES=96/TRACKER_ENTRIES=$entries/" \
    -e "s|rtl/ptb_allocator\.sv|$allocator|" "$here/ptb_allocator.eqy" > "$config"
[ "$(grep -c "TRACKER_ENTRIES=$entries " "$config")" -eq 2 ] || fail "cannot set the size in $config"

# Prove, from the top of the checkout
echo "eqy $label: proving with $jobs jobs, limit $run_timeout s"
cd "$root" || fail "cannot enter $root"
timeout "$run_timeout" eqy -f -j "$jobs" -d "$build_dir/work" "$config" > "$build_dir/eqy.log" 2>&1
status=$?
grep -E 'Successfully proved|Failed to prove|Could not prove' "$build_dir/eqy.log" | sed 's/^EQY *[0-9:]* *//' |
    sort -u | head -60
[ $status -eq 124 ] && fail "timed out after $run_timeout s, see $build_dir/eqy.log"
proved=$(grep -c 'Successfully proved equivalence of partition' "$build_dir/eqy.log")
missed=$(grep -c 'Failed to prove equivalence of partition' "$build_dir/eqy.log")
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$build_dir/eqy.log"; then
    fail "$missed partitions not proved, $proved proved, eqy status $status, see $build_dir/eqy.log"
fi
[ "$proved" -gt 0 ] && [ "$missed" -eq 0 ] || fail "no partition proved, see $build_dir/eqy.log"
echo "PASS eqy $label: $proved partitions equivalent in $((SECONDS - start)) s"
